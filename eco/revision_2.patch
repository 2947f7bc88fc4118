diff -ruN a/model/murphi/bank_pipeline.m b/model/murphi/bank_pipeline.m
--- a/model/murphi/bank_pipeline.m
+++ b/model/murphi/bank_pipeline.m
@@ -1,4 +1,4 @@
--- Bank pipeline, cycle level
+-- Bank pipeline, cycle level (revision 2)
 
 const
   HOSTS: 3;
@@ -8,6 +8,7 @@
   LIMIT: 1;          -- hand-off limit
   COUNT_TOP: 2;      -- stands for the saturated count of 127
   FORWARD_ROW: true; -- forward the whole lock row, not only the written entry
+  FORWARD_OWNER: true; -- the refusal's owner compare takes the forwarded entry, not the table's read
   WITH_ADD: false;   -- FetchAdd releases, left out to stay under five minutes
 
 type
@@ -145,9 +146,10 @@
         parked := true;
         ref_queue[l].host[ref_queue[l].size] := h;
         ref_queue[l].size := ref_queue[l].size + 1;
-      else
+      elsif ref_lock[l].owner != h then
         status := 2;
       endif;
+      -- revision 2: the owner's own acquire fails as an ordinary CAS with status 0
     endif;
   case SWAP0_LOW: new.low := 0;
   case ADD_LOW: new.low := (ref_data[l].low + 1) % BASE;
@@ -179,7 +181,7 @@
   ref_status: Status; ref_value: Half; ref_parked: boolean; ref_handed: boolean; ref_winner: Host;
   live: array [Entry] of boolean; oldest: Choice; slot: Choice; freed: array [Entry] of boolean;
   parked_entry: Choice; data_written: boolean; lock_written: boolean; answers: 0 .. 3;
-  timed: Choice; parked_already: boolean; result: Done; next: Stage;
+  timed: Choice; parked_already: boolean; result: Done; next: Stage; is_owner: boolean;
 begin
   for e: Entry do freed[e] := false; end;
   parked_entry := WAIT;
@@ -255,14 +257,30 @@
         for e: Entry do
           if slot = WAIT & (!buffer[e].valid | e = timed) then slot := e; endif;
         end;
+        -- The refusal compares the host with the owner of the forwarded entry. Read from the table
+        -- instead (FORWARD_OWNER false), the owner is stale one behind a lock write and unusable two
+        -- behind. The shortest counterexample (one thread) is a host acquiring a free line in
+        -- consecutive cycles: the second acquire reads the entry from before the first one's write
+        -- and gets status 2 ("status differs from the reference"). On four threads the first found
+        -- is a take one cycle behind an acquire of the row's other line, followed by the owner's
+        -- acquire, whose read is at that acquire's write edge ("unusable lock read used for the
+        -- owner"). A cleared entry holds owner 0, which stands for a host other than the three here.
+        if FORWARD_OWNER then
+          is_owner := entry.owner = z.host;
+        else
+          assert !z.row_poison "unusable lock read used for the owner";
+          is_owner := false;
+          if z.row[z.line].held then is_owner := z.row[z.line].owner = z.host; endif;
+        endif;
         if entry.owner != z.host & !parked_already & slot != WAIT
            & (LIMIT = 0 | entry.count < LIMIT) then
           parked := true;
           parked_entry := slot;
           lock_written := true;
-        else
+        elsif !is_owner then
           status := 2;
         endif;
+        -- revision 2: the owner's own acquire fails as an ordinary CAS with status 0
       endif;
     case SWAP0_LOW: new.low := 0; data_written := true;
     case ADD_LOW: new.low := (word.low + 1) % BASE; data_written := true;
diff -ruN a/model/murphi/lock_rules.m b/model/murphi/lock_rules.m
--- a/model/murphi/lock_rules.m
+++ b/model/murphi/lock_rules.m
@@ -1,4 +1,4 @@
--- Lock rules, message level
+-- Lock rules, message level (revision 2)
 
 const
   HOSTS: 3;
@@ -305,9 +305,15 @@
         buffer[e].tracked := old;
         queue[l].host[queue[l].size] := h;
         queue[l].size := queue[l].size + 1;
-      else
+      elsif lock[l].owner != h then
         assert old != 0 "refused acquire on a lock word of 0";
+        assert !(told[l].valid & told[l].host = h) "refusal for the host told it owns the line";
         respond(h, t, 2, old, o);
+      else
+        -- revision 2: the owner's own acquire fails as an ordinary CAS, not counted as a refusal
+        assert old != 0 "owner's failed acquire on a lock word of 0";
+        assert told[l].valid & told[l].host = h "ordinary failure for a host not told it owns the line";
+        respond(h, t, 0, old, o);
       endif;
       return;
     endif;
diff -ruN a/rtl/bank/amu_bank_lock.sv b/rtl/bank/amu_bank_lock.sv
--- a/rtl/bank/amu_bank_lock.sv
+++ b/rtl/bank/amu_bank_lock.sv
@@ -103,7 +103,8 @@
   assign below_limit = (handoff_limit == '0) | (count < handoff_limit);
   assign allowed     = (host != owner) & ~|(parked & ~expiring) & (|vacant) & (park_timeout != '0) & below_limit;
   assign park        = attempt & allowed;
-  assign refuse      = attempt & ~allowed;
+  // An owner's own acquire waits for nobody, so it fails as a plain CAS
+  assign refuse      = attempt & ~allowed & (host != owner);
 
   // Time out when no hand-off
   assign timeout = (|expiring) & ~handoff;
diff -ruN a/rtl/top/amu_ahb_slave.sv b/rtl/top/amu_ahb_slave.sv
--- a/rtl/top/amu_ahb_slave.sv
+++ b/rtl/top/amu_ahb_slave.sv
@@ -27,7 +27,7 @@
   output logic [6:0]  handoff_limit
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h414D_5501;
+  localparam logic [31:0] ID_VALUE = 32'h414D_5502;
 
   // Word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
diff -ruN a/sim/amu_regfile_monitor.sv b/sim/amu_regfile_monitor.sv
--- a/sim/amu_regfile_monitor.sv
+++ b/sim/amu_regfile_monitor.sv
@@ -0,0 +1,29 @@
+// Register file monitor
+
+package amu_regfile_monitor;
+
+  typedef struct {
+    int        macro;
+    bit [6:0]  row;
+    bit [63:0] data;
+    bit [63:0] mask;
+  } regfile_write;
+
+  // Time of the fabric clock's latest rising edge, set by the testbench just before the edge
+  realtime clock_rise = -1.0;
+
+  // Models enrolled at time 0, and what they saw
+  string        paths [$];
+  bit           watched [$];
+  longint       clock_edges [$];
+  regfile_write writes [$];
+  string        faults [$];
+
+  function automatic int enrol(string path);
+    paths.push_back(path);
+    watched.push_back(1'b0);
+    clock_edges.push_back(0);
+    return paths.size() - 1;
+  endfunction
+
+endpackage
diff -ruN a/sim/fakeregfile_128x64.sv b/sim/fakeregfile_128x64.sv
--- a/sim/fakeregfile_128x64.sv
+++ b/sim/fakeregfile_128x64.sv
@@ -13,6 +13,9 @@
 );
 
   logic [63:0] rows [128];
+  int          macro;
+
+  initial macro = amu_regfile_monitor::enrol($sformatf("%m"));
 
   // Write masked bits
   always_ff @(posedge wclk) begin
@@ -37,4 +40,27 @@
     end
   end
 
+  // Check every clock edge against the fabric clock
+  // A gated clock can start high at time 0, before any edge of the fabric clock, so that instant is not judged.
+  function automatic void check_clock(string pin);
+    if ($realtime == 0.0) return;
+    amu_regfile_monitor::clock_edges[macro]++;
+    if ($realtime != amu_regfile_monitor::clock_rise) begin
+      amu_regfile_monitor::faults.push_back($sformatf("%s: %s clock rose at %0.3f ns, the fabric clock last rose at %0.3f ns",
+                                                      amu_regfile_monitor::paths[macro], pin, $realtime,
+                                                      amu_regfile_monitor::clock_rise));
+    end
+  endfunction
+
+  always @(posedge rclk) check_clock("read");
+
+  always @(posedge wclk) check_clock("write");
+
+  // Publish writes to a watched macro
+  always @(posedge wclk) begin
+    if ($realtime > 0.0 && wen_in === 1'b1 && amu_regfile_monitor::watched[macro]) begin
+      amu_regfile_monitor::writes.push_back('{macro, waddr_in, wdata_in, wmask_in});
+    end
+  end
+
 endmodule
diff -ruN a/tb/amu_ref_pkg.sv b/tb/amu_ref_pkg.sv
--- a/tb/amu_ref_pkg.sv
+++ b/tb/amu_ref_pkg.sv
@@ -30,7 +30,7 @@
   localparam bit [11:0] REG_PARK_TIMEOUTS = 12'h038;
   localparam bit [11:0] REG_ERRORS = 12'h03C;
 
-  localparam bit [31:0] ID_VALUE = 32'h414D_5501;
+  localparam bit [31:0] ID_VALUE = 32'h414D_5502;
 
   // One request and, once seen, its response
   class amu_txn;
@@ -154,6 +154,9 @@
     int handoffs [LINES];
     amu_txn waiters [8][$];
     amu_txn expected_handoff [8];
+    bit [31:0] lock_writes [LINES][$];
+    longint lock_write_responses [LINES][$];
+    int written_lines [$];
     amu_setting control;
     amu_setting host_enable;
     amu_setting aging_threshold;
@@ -168,6 +171,7 @@
     int park_count;
     int release_count;
     int acquire_count;
+    int owner_fail_count;
 
     function new();
       control = new();
@@ -187,7 +191,10 @@
         lock_half[i] = 0;
         lock_size[i] = 0;
         handoffs[i] = 0;
+        lock_writes[i].delete();
+        lock_write_responses[i].delete();
       end
+      written_lines.delete();
       for (int b = 0; b < 8; b++) begin
         waiters[b].delete();
         expected_handoff[b] = null;
@@ -269,6 +276,31 @@
       return 0;
     endfunction
 
+    // Hosts with a CAS parked on the line
+    function bit [15:0] waiter_mask(int bank, int line);
+      bit [15:0] mask = 0;
+      for (int i = 0; i < waiters[bank].size(); i++)
+        if (waiters[bank][i].line() == line) mask[waiters[bank][i].host] = 1;
+      return mask;
+    endfunction
+
+    // Lock-table entry that an operation on the line writes, after the model has applied it
+    // The cycle at which the writing operation's response was presented goes with it, -1 for a park.
+    function void expect_lock_write(int bank, int line, longint presented);
+      bit [31:0] entry = 0;
+      if (held[line]) begin
+        entry[31] = 1;
+        entry[30:27] = owner[line];
+        entry[26:11] = waiter_mask(bank, line);
+        entry[10:4] = 7'(handoffs[line]);
+        entry[3:1] = {lock_word[line], lock_half[line]};
+        entry[0] = lock_size[line];
+      end
+      lock_writes[line].push_back(entry);
+      lock_write_responses[line].push_back(presented);
+      written_lines.push_back(line);
+    endfunction
+
     // Whether the enables let the request through: bit 0 possible, bit 1 possible refusal
     function bit [1:0] enable_outcomes(amu_txn t, longint latest);
       bit [31:0] windows[$];
@@ -309,8 +341,8 @@
         else limit_shut = 1;
       result[0] = owner[l] != t.host && !has_parked(b, l, t.host) &&
                   waiters[b].size() < WAIT_ENTRIES && timeout_on && limit_open;
-      result[1] = owner[l] == t.host || has_parked(b, l, t.host) ||
-                  waiters[b].size() + pending >= WAIT_ENTRIES || timeout_off || limit_shut;
+      result[1] = owner[l] != t.host && (has_parked(b, l, t.host) ||
+                  waiters[b].size() + pending >= WAIT_ENTRIES || timeout_off || limit_shut);
       return result;
     endfunction
 
@@ -361,7 +393,23 @@
 
       old = read_word(t);
 
-      // Check an acquire that fails on the lock word of a held line
+      // Check the owner's acquire on its held lock word, which fails as an ordinary CAS and is not
+      // counted as a refusal
+      if (t.is_acquire() && on_lock_word(t) && owner[l] == t.host) begin
+        if (status != 0) begin
+          message = $sformatf("owner's acquire on its held lock word completed with status %0d, expected 0",
+                              status);
+          return 0;
+        end
+        if (value != old) begin
+          message = $sformatf("owner's failed acquire value 0x%016h, expected 0x%016h", value, old);
+          return 0;
+        end
+        owner_fail_count++;
+        return 1;
+      end
+
+      // Check an acquire of another host that fails on the lock word of a held line
       if (t.is_acquire() && on_lock_word(t)) begin
         parks = park_outcomes(t, now, pending, tmin, tmax);
         if (status != 2) begin
@@ -419,6 +467,7 @@
           held[l] = 0;
           handoffs[l] = 0;
         end
+        expect_lock_write(t.bank(), l, now);
       end
       else if (t.is_acquire() && !held[l] && old == 0) begin
         held[l] = 1;
@@ -428,6 +477,7 @@
         lock_size[l] = t.size[0];
         handoffs[l] = 0;
         acquire_count++;
+        expect_lock_write(t.bank(), l, now);
       end
       return message == "";
     endfunction
@@ -457,6 +507,7 @@
       t.timeout_max = tmax;
       waiters[t.bank()].push_back(t);
       park_count++;
+      expect_lock_write(t.bank(), t.line(), -1);
       return 1;
     endfunction
 
diff -ruN a/tb/amu_tb.sv b/tb/amu_tb.sv
--- a/tb/amu_tb.sv
+++ b/tb/amu_tb.sv
@@ -115,13 +115,33 @@
 
   event cycle_done;
 
+  // Lock-table writes seen at the register file models
+  // A time-out is decided at least LOCK_TO_RESPONSE cycles before its response is presented, as is any
+  // operation's lock-table write. The model drops a waiter when it sees the time-out's response, which can
+  // be after a write that still held it, so a waiter that the model has dropped and whose time-out response
+  // came that late may be in the write. A waiter that the model still holds must be.
+  localparam int LOCK_TO_RESPONSE = 3;
+  localparam int BANK_RESET_EDGES = 5;
+  int lock_macro_bank [int];
+  bit [31:0] seen_lock [LINES][$];
+  longint seen_lock_cycle [LINES][$];
+  int seen_lines [$];
+  bit macros_enrolled;
+  longint lock_writes_checked;
+  longint sweep_writes;
+  longint timeout_presented [LINES][16];
+  bit [127:0] swept [8];
+  longint write_to_response;
+
   // Generate the clock
   initial begin
     period_ns = 1.111;
     if ($value$plusargs("period_ns=%f", period_ns)) ;
     fab_clk = 0;
     forever begin
-      #(period_ns / 2.0) fab_clk = 1;
+      #(period_ns / 2.0);
+      amu_regfile_monitor::clock_rise = $realtime;
+      fab_clk = 1;
       #(period_ns / 2.0) fab_clk = 0;
     end
   end
@@ -243,6 +263,7 @@
         ok = 1;
         if (!t.is_parked) ok = model.park(t, k, pending_acquires(t));
         if (ok) ok = model.timeout(t, value, k);
+        if (ok) timeout_presented[t.line()][t.host] = k;
       end
       default: begin
         resolve_before(t, k);
@@ -277,6 +298,12 @@
       showing[p] = null;
       for (int b = 0; b < 8; b++) unresolved[p][b].delete();
     end
+    for (int l = 0; l < LINES; l++) begin
+      seen_lock[l].delete();
+      seen_lock_cycle[l].delete();
+      for (int h = 0; h < 16; h++) timeout_presented[l][h] = -1000;
+    end
+    seen_lines.delete();
     for (int h = 0; h < 16; h++) begin
       tag_busy[h] = '0;
       for (int g = 0; g < 1024; g++) by_tag[h][g] = null;
@@ -287,6 +314,134 @@
     model.reset();
   endfunction
 
+  // Whether a bank's register files are swept at the edge that sample k follows
+  // Reset passes the two synchronizer stages, the top's bank reset register and the bank's own.
+  function bit bank_in_reset(longint k);
+    if (reset_low) return k >= reset_fall + BANK_RESET_EDGES;
+    return k >= reset_fall + BANK_RESET_EDGES && k <= reset_rise + BANK_RESET_EDGES - 1;
+  endfunction
+
+  // Check that a reset of full length cleared every lock-table row
+  function automatic void check_sweep(longint k);
+    if (reset_low && k == reset_fall + 1)
+      for (int b = 0; b < 8; b++) swept[b] = '0;
+    if (!reset_low && k == reset_rise + 5 && reset_rise - reset_fall >= RESET_CYCLES)
+      for (int b = 0; b < 8; b++)
+        if (swept[b] != '1)
+          fail($sformatf("bank %0d lock table: %0d rows not cleared in a reset of %0d cycles", b,
+                         128 - $countones(swept[b]), reset_rise - reset_fall));
+  endfunction
+
+  // Find the register file models of every bank
+  // The path names the bank instance and, below it, the lock table or the data macro, in RTL and netlists alike.
+  function automatic void enrol_macros();
+    int lock_count [8];
+    int data_count [8];
+    macros_enrolled = 1;
+    foreach (amu_regfile_monitor::paths[m]) begin
+      string path = amu_regfile_monitor::paths[m];
+      int bank = -1;
+      bit is_lock = 0;
+      bit is_data = 0;
+      for (int i = 0; i + 7 <= path.len(); i++) begin
+        if (path.substr(i, i + 5) == "u_bank" && path[i + 6] >= "0" && path[i + 6] <= "7")
+          bank = path[i + 6] - "0";
+        if (i + 6 <= path.len() && path.substr(i, i + 5) == "u_lock") is_lock = 1;
+        if (path.substr(i, i + 6) == "g_data[") is_data = 1;
+      end
+      if (bank < 0 || is_lock == is_data) begin
+        fail($sformatf("register file model %s is neither a lock table nor a data macro of a bank", path));
+        continue;
+      end
+      if (is_lock) begin
+        lock_count[bank]++;
+        lock_macro_bank[m] = bank;
+        amu_regfile_monitor::watched[m] = 1;
+      end
+      else data_count[bank]++;
+    end
+    for (int b = 0; b < 8; b++)
+      if (lock_count[b] != 1 || data_count[b] != 8)
+        fail($sformatf("bank %0d has %0d lock table and %0d data macro models, expected 1 and 8", b,
+                       lock_count[b], data_count[b]));
+  endfunction
+
+  // Take the writes and clock faults that the models saw at the last edge
+  function automatic void collect_lock_writes(longint k);
+    while (amu_regfile_monitor::faults.size() > 0) fail(amu_regfile_monitor::faults.pop_front());
+    while (amu_regfile_monitor::writes.size() > 0) begin
+      amu_regfile_monitor::regfile_write w = amu_regfile_monitor::writes.pop_front();
+      int bank = lock_macro_bank[w.macro];
+      int line;
+      bit [31:0] entry;
+      if (!checks_on || shifting) continue;
+
+      // Skip the power-on edges before reset reaches the banks, whose state is random until then
+      if (reset_low && reset_fall == 0 && k < BANK_RESET_EDGES) continue;
+
+      // Check the reset sweep
+      if (w.mask == '1) begin
+        if (w.data != 0 || !bank_in_reset(k))
+          fail($sformatf("bank %0d lock table: whole row %0d written with 0x%016h outside reset", bank, w.row,
+                         w.data));
+        swept[bank][w.row] = 1;
+        sweep_writes++;
+        continue;
+      end
+      if (w.mask == {32'hFFFF_FFFF, 32'h0}) begin
+        line = {w.row, 1'b1};
+        entry = w.data[63:32];
+      end
+      else if (w.mask == {32'h0, 32'hFFFF_FFFF}) begin
+        line = {w.row, 1'b0};
+        entry = w.data[31:0];
+      end
+      else begin
+        fail($sformatf("bank %0d lock table: row %0d written with mask 0x%016h", bank, w.row, w.mask));
+        continue;
+      end
+      // Drop writes of operations that the reset cuts off, as the bench drops their responses
+      if (reset_low && k < reset_fall + BANK_RESET_EDGES) continue;
+      if (bank_in_reset(k)) begin
+        fail($sformatf("bank %0d lock table: line %0d written in reset, %0d cycles after fab_rst_n fell", bank,
+                       line, k - reset_fall));
+        continue;
+      end
+      seen_lock[line * 8 + bank].push_back(entry);
+      seen_lock_cycle[line * 8 + bank].push_back(k);
+      seen_lines.push_back(line * 8 + bank);
+    end
+  endfunction
+
+  // Compare the writes of each line, in order, with the model's expected entries
+  function automatic void compare_lock_writes();
+    int lines [$] = {seen_lines, model.written_lines};
+    seen_lines.delete();
+    model.written_lines.delete();
+    foreach (lines[i]) begin
+      int l = lines[i];
+      while (seen_lock[l].size() > 0 && model.lock_writes[l].size() > 0) begin
+        bit [31:0] seen = seen_lock[l].pop_front();
+        longint when = seen_lock_cycle[l].pop_front();
+        bit [31:0] expected = model.lock_writes[l].pop_front();
+        longint presented = model.lock_write_responses[l].pop_front();
+        bit [31:0] either = 0;
+        for (int h = 0; h < 16; h++)
+          if (!expected[11 + h] && timeout_presented[l][h] >= when + LOCK_TO_RESPONSE) either[11 + h] = 1;
+        lock_writes_checked++;
+        if (presented >= 0 && presented - when < write_to_response) write_to_response = presented - when;
+        if (presented >= 0 && presented - when < LOCK_TO_RESPONSE)
+          fail($sformatf("bank %0d line %0d: response presented %0d cycles after its lock-table write, expected %0d or more",
+                         l % 8, l / 8, presented - when, LOCK_TO_RESPONSE));
+        if ((seen & ~either) != (expected & ~either))
+          fail($sformatf("bank %0d line %0d lock entry written at cycle %0d: held %0d owner %0d waiters 0x%04h count %0d word %0d half %0d wide %0d, expected held %0d owner %0d waiters 0x%04h (0x%04h either) count %0d word %0d half %0d wide %0d",
+                         l % 8, l / 8, when, seen[31], seen[30:27], seen[26:11], seen[10:4], seen[3:2], seen[1],
+                         seen[0], expected[31], expected[30:27], expected[26:11], either[26:11], expected[10:4],
+                         expected[3:2], expected[1], expected[0]));
+      end
+    end
+  endfunction
+
   // Drive the inputs for the next edge
   task automatic drive();
     for (int p = 0; p < 4; p++) begin
@@ -347,6 +502,10 @@
     longint k = cycle;
     bit [7:0] bank_mask = 0;
 
+    if (!macros_enrolled) enrol_macros();
+    collect_lock_writes(k);
+    if (checks_on) check_sweep(k);
+
     if (flushing && reset_low && k >= reset_fall + 3) begin
       flush_all();
       flushing = 0;
@@ -416,6 +575,8 @@
       end
     end
 
+    compare_lock_writes();
+
     // Follow the AHB data phase
     if (ahb_state == 1) begin
       if (ahb_hreadyout === 1) begin
@@ -524,6 +685,13 @@
       fail($sformatf("%s: latency %0d, expected %0d", what, t.transferred - t.accepted, latency));
   endtask
 
+  // Check that two requests of one port reached their bank gap cycles apart
+  task automatic expect_spacing(amu_txn first, amu_txn second, int gap, string what);
+    if (first.is_accepted && second.is_accepted && second.accepted - first.accepted != gap)
+      fail($sformatf("%s: requests accepted %0d cycles apart, expected %0d", what,
+                     second.accepted - first.accepted, gap));
+  endtask
+
   // Run AHB transfers
   task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
     ahb_req_address = address;
@@ -957,9 +1125,10 @@
     run(0, holder);
     expect_status(holder, 0, "acquire of a free line");
     expect_value(holder, 0, "acquire of a free line");
+    // The owner's own acquire fails as an ordinary CAS
     t = acquire(1, lock, 1, 64'h12);
     run(0, t);
-    expect_status(t, 2, "owner acquires again");
+    expect_status(t, 0, "owner acquires again");
     expect_value(t, 64'h11, "owner acquires again");
     b_wait = acquire(2, lock, 1, 64'h22);
     send(0, b_wait);
@@ -981,7 +1150,7 @@
     expect_value(t, 64'h11, "Swap on a held lock word");
     t = acquire(1, lock, 1, 64'h13);
     run(0, t);
-    expect_status(t, 2, "owner after a foreign Swap");
+    expect_status(t, 0, "owner after a foreign Swap");
     expect_value(t, 64'h77, "owner after a foreign Swap");
     t = acquire(7, lock ^ 16'h0008, 1, 64'h5);
     run(0, t);
@@ -1196,13 +1365,15 @@
       refused = acquire(0, first, 0, 64'h1);
       other = acquire(0, second, 0, 64'h1);
       send(0, win);
-      if (variant >= 2) tick(1);
+      if (variant >= 2) tick(2);
       send(0, refused);
       send(0, other);
       drain();
+      expect_spacing(win, refused, (variant >= 2) ? 2 : 1, "row counterexample");
+      expect_spacing(refused, other, 1, "row counterexample");
       expect_status(win, 0, "row counterexample, first acquire");
       expect_value(win, 0, "row counterexample, first acquire");
-      expect_status(refused, 2, "row counterexample, owner's second acquire");
+      expect_status(refused, 0, "row counterexample, owner's second acquire");
       expect_value(refused, 1, "row counterexample, owner's second acquire");
       expect_status(other, 0, "row counterexample, acquire of the other line");
       expect_value(other, 0, "row counterexample, acquire of the other line");
@@ -1285,6 +1456,317 @@
                    model.handoff_count, model.timeout_count, model.refused_count));
   endtask
 
+  // Revision 2: an acquire from the owner on its held lock word fails as an ordinary CAS, with status 0
+  // and the lock word's value, and PARKS_REFUSED does not count it. Every other refusal keeps status 2.
+  // The owners here differ from the owner field that the lock table still holds when they acquire (0
+  // after a release, or the previous owner after a hand-off), so a decision that takes the owner from
+  // the table's read row instead of the forwarded entry shows one and two cycles after a lock write.
+
+  // Read PARKS_REFUSED once every earlier response is counted
+  task automatic read_refused(output int count);
+    bit [31:0] data;
+    tick(8);
+    ahb_read(REG_PARKS_REFUSED, data);
+    count = data;
+  endtask
+
+  task automatic expect_refused(int start_refused, int added, string what);
+    int after;
+    read_refused(after);
+    if (after != start_refused + added)
+      fail($sformatf("%s: PARKS_REFUSED went from %0d to %0d, expected %0d more", what, start_refused, after,
+                     added));
+  endtask
+
+  // Send on port 0 so that each request reaches its bank gap cycles after the one before
+  task automatic send_spaced(amu_txn list [$], int gap);
+    foreach (list[i]) begin
+      if (i > 0) tick(gap);
+      send(0, list[i]);
+    end
+  endtask
+
+  task automatic test_owner();
+    amu_txn t, take, again, waiter, unlock, old_again, new_again;
+    string reasons [3] = '{"parking disabled", "hand-off limit", "parking"};
+    int start_refused;
+    int gaps [9] = '{1, 2, 3, 12, 40, 1, 1, 1, 2};
+    int together = 0;
+    string spacing = "";
+
+    // The owner's second acquire comes 1, 2, 3, 12 or 40 cycles after its first, then back to back
+    // behind an acquire of the other line of the lock-table row, so that the two-older source holds the
+    // row from before the take, and with that acquire between the two, so that the one-older source
+    // holds the row with the take merged in. The last two shapes repeat gaps 1 and 2 with the other
+    // size, because a table read at the write edge gives a random owner in a two-state simulation.
+    // Gap 1 and the shape behind the other line's acquire are the pipeline model's counterexamples
+    // with FORWARD_OWNER false.
+    note("owner: a host other than 0 takes a cleared line and acquires it again");
+    configure(REG_PARK_TIMEOUT, 2000);
+    for (int b = 0; b < 8; b++)
+      for (int shape = 0; shape < 9; shape++) begin
+        int gap = gaps[shape];
+        bit [1:0] size = (b + shape) % 2;
+        bit [15:0] line_address = place(b, 20 + 2 * shape, (b + shape) % 4, size[0] ? 0 : b % 2);
+        bit [15:0] partner_address = place(b, 21 + 2 * shape, (b + shape + 1) % 4, 0);
+        int host = 1 + (3 * b + shape) % 15;
+        int partner_host = 1 + (3 * b + shape + 7) % 15;
+        bit [63:0] value = 64'h0123_4567_0000_0100 + 64'(16 * b + shape);
+        bit [63:0] lock_value = size[0] ? value : {32'd0, value[31:0]};
+        string what = (shape == 5 || shape == 6) ?
+                      $sformatf("bank %0d host %0d, %s an acquire of the row's other line", b, host,
+                                (shape == 5) ? "behind" : "around") :
+                      $sformatf("bank %0d host %0d, %0d cycles after its acquire", b, host, gap);
+        amu_txn partner;
+
+        // A release with no waiter leaves the entry cleared, owner 0
+        run(0, acquire(0, line_address, size, 64'h1));
+        run(0, swap(0, line_address, size, 0));
+        read_refused(start_refused);
+        take = acquire(host, line_address, size, value);
+        again = acquire(host, line_address, size, value + 1);
+        partner = acquire(partner_host, partner_address, 1, 64'h5A);
+        case (shape)
+          5: send_spaced('{partner, take, again}, 1);
+          6: send_spaced('{take, partner, again}, 1);
+          default: send_spaced('{take, again}, gap);
+        endcase
+        drain();
+        case (shape)
+          5: begin
+            expect_spacing(partner, take, 1, what);
+            expect_spacing(take, again, 1, what);
+          end
+          6: begin
+            expect_spacing(take, partner, 1, what);
+            expect_spacing(partner, again, 1, what);
+          end
+          default: expect_spacing(take, again, gap, what);
+        endcase
+        expect_status(take, 0, {"acquire of a cleared line, ", what});
+        expect_value(take, 0, {"acquire of a cleared line, ", what});
+        expect_status(again, 0, {"owner acquires again, ", what});
+        expect_value(again, lock_value, {"owner acquires again, ", what});
+        expect_refused(start_refused, 0, {"owner acquires again, ", what});
+        t = swap(host, line_address, size, 0);
+        run(0, t);
+        expect_value(t, lock_value, {"owner's release after its failed acquire, ", what});
+        if (shape == 5 || shape == 6) begin
+          expect_status(partner, 0, {"acquire of the row's other line, ", what});
+          run(0, swap(partner_host, partner_address, 1, 0));
+        end
+      end
+
+    // The old owner releases and acquires again at once while the new owner acquires too. The old owner
+    // is refused when parking is disabled or the hand-off limit is reached, and parks otherwise.
+    note("owner: the new and the old owner acquire one and two cycles after a hand-off");
+    for (int b = 0; b < 8; b++)
+      for (int variant = 0; variant < 6; variant++) begin
+        int reason = variant / 2;
+        bit old_first = variant % 2;
+        bit [15:0] line_address = place(b, 40 + variant, variant % 4, 0);
+        int old_host = 1 + (b + variant) % 7;
+        int new_host = 8 + (b + 2 * variant) % 8;
+        string what = $sformatf("bank %0d, %s, %s first", b, reasons[reason],
+                                old_first ? "old owner" : "new owner");
+        configure(REG_HANDOFF_LIMIT, (reason == 1) ? 1 : 0);
+        run(0, acquire(old_host, line_address, 1, 64'hA0 + 64'(old_host)));
+        waiter = acquire(new_host, line_address, 1, 64'hB0 + 64'(new_host));
+        send(0, waiter);
+        tick(20);
+        expect_waiting(waiter, {"waiter before the hand-off, ", what});
+        if (reason == 0) configure(REG_PARK_TIMEOUT, 0);
+        read_refused(start_refused);
+        unlock = swap(old_host, line_address, 1, 0);
+        old_again = acquire(old_host, line_address, 1, 64'hC0 + 64'(old_host));
+        new_again = acquire(new_host, line_address, 1, 64'hD0 + 64'(new_host));
+        if (old_first) send_spaced('{unlock, old_again, new_again}, 1);
+        else send_spaced('{unlock, new_again, old_again}, 1);
+        if (reason == 2) begin
+          wait_done(new_again);
+          tick(20);
+          expect_waiting(old_again, {"old owner after the hand-off, ", what});
+          t = swap(new_host, line_address, 1, 0);
+          run(0, t);
+          wait_done(old_again);
+          expect_status(old_again, 1, {"old owner handed the line back, ", what});
+          run(0, swap(old_host, line_address, 1, 0));
+        end
+        else begin
+          drain();
+          expect_status(old_again, 2, {"old owner after the hand-off, ", what});
+          expect_value(old_again, 64'hB0 + 64'(new_host), {"old owner after the hand-off, ", what});
+          run(0, swap(new_host, line_address, 1, 0));
+        end
+        expect_spacing(unlock, old_first ? old_again : new_again, 1, what);
+        expect_spacing(old_first ? old_again : new_again, old_first ? new_again : old_again, 1, what);
+        expect_status(unlock, 0, {"release with a waiter, ", what});
+        expect_value(unlock, 64'hA0 + 64'(old_host), {"release with a waiter, ", what});
+        expect_status(waiter, 1, {"hand-off, ", what});
+        expect_status(new_again, 0, {"new owner acquires again, ", what});
+        expect_value(new_again, 64'hB0 + 64'(new_host), {"new owner acquires again, ", what});
+        expect_refused(start_refused, (reason == 2) ? 0 : 1, what);
+        if (reason == 0) configure(REG_PARK_TIMEOUT, 2000);
+      end
+    configure(REG_HANDOFF_LIMIT, 0);
+
+    // Sweep the owner's acquire across its waiter's deadline, so that some execute in the time-out's
+    // cycle. After the time-out the owner still owns the line and the timed-out host is refused.
+    note("owner: the owner acquires again around its waiter's time-out");
+    configure(REG_PARK_TIMEOUT, 40);
+    for (int d = -3; d <= 3; d++) begin
+      bit [15:0] line_address = place(0, 60 + d + 3, 3, 0);
+      string what = $sformatf("owner's acquire %0d cycles from the deadline", d);
+      amu_txn refused;
+      run(0, acquire(7, line_address, 1, 64'h77));
+      waiter = acquire(9, line_address, 1, 64'h99);
+      send(0, waiter);
+      while (!waiter.is_accepted) tick();
+      read_refused(start_refused);
+      while (cycle + 1 < waiter.accepted + 40 + d) tick();
+      again = acquire(7, line_address, 1, 64'h78);
+      send(0, again);
+      drain();
+      expect_status(waiter, 3, {"waiter time-out, ", what});
+      expect_value(waiter, 64'h77, {"waiter time-out, ", what});
+      expect_status(again, 0, what);
+      expect_value(again, 64'h77, what);
+      if (again.presented == waiter.presented + 1) together++;
+      spacing = {spacing, $sformatf(" %0d", again.presented - waiter.presented)};
+      configure(REG_PARK_TIMEOUT, 0);
+      again = acquire(7, line_address, 1, 64'h79);
+      refused = acquire(9, line_address, 1, 64'h9A);
+      send_spaced('{again, refused}, 1);
+      drain();
+      expect_status(again, 0, {"owner after the time-out, ", what});
+      expect_value(again, 64'h77, {"owner after the time-out, ", what});
+      expect_status(refused, 2, {"timed-out host with parking disabled, ", what});
+      expect_value(refused, 64'h77, {"timed-out host with parking disabled, ", what});
+      expect_refused(start_refused, 1, what);
+      configure(REG_PARK_TIMEOUT, 40);
+      run(0, swap(7, line_address, 1, 0));
+    end
+    note($sformatf("owner: time-out directly before the owner's response in %0d cases, cycles between them:%s",
+                   together, spacing));
+    if (together == 0) fail("no owner's acquire beside its waiter's time-out");
+
+    note("owner: other hosts refused for each reason, beside the owner's acquire");
+    configure(REG_PARK_TIMEOUT, 300);
+    begin
+      bit [15:0] first_line = place(0, 70, 0, 0);
+      bit [15:0] second_line = place(0, 71, 2, 1);
+      amu_txn parked [$];
+      amu_txn refused, second_again;
+      run(0, acquire(1, first_line, 1, 64'h1A));
+      run(0, acquire(2, second_line, 0, 32'h2B));
+      for (int h = 3; h < 3 + WAIT_ENTRIES; h++) begin
+        t = (h % 2) ? acquire(h, first_line, 1, 64'(h)) : acquire(h, second_line, 0, 32'(h));
+        parked.push_back(t);
+        send(0, t);
+      end
+      tick(20);
+      foreach (parked[i]) expect_waiting(parked[i], "waiter in a full buffer");
+      read_refused(start_refused);
+      refused = acquire(15, first_line, 1, 64'hF);
+      again = acquire(1, first_line, 1, 64'h1C);
+      second_again = acquire(2, second_line, 0, 32'h2C);
+      send_spaced('{refused, again, second_again}, 1);
+      wait_done(refused);
+      wait_done(again);
+      wait_done(second_again);
+      expect_status(refused, 2, "no free entry");
+      expect_value(refused, 64'h1A, "no free entry");
+      expect_status(again, 0, "owner with the buffer full");
+      expect_value(again, 64'h1A, "owner with the buffer full");
+      expect_status(second_again, 0, "32-bit owner with the buffer full");
+      expect_value(second_again, 32'h2B, "32-bit owner with the buffer full");
+      expect_refused(start_refused, 1, "no free entry");
+      drain();
+      foreach (parked[i]) expect_status(parked[i], 3, "waiter in a full buffer");
+      run(0, swap(1, first_line, 1, 0));
+      run(0, swap(2, second_line, 0, 0));
+    end
+    begin
+      bit [15:0] line_address = place(0, 72, 1, 0);
+      amu_txn refused;
+      configure(REG_PARK_TIMEOUT, 0);
+      run(0, acquire(3, line_address, 1, 64'h3A));
+      read_refused(start_refused);
+      refused = acquire(4, line_address, 1, 64'h4);
+      again = acquire(3, line_address, 1, 64'h3B);
+      send_spaced('{refused, again}, 1);
+      drain();
+      expect_status(refused, 2, "parking disabled");
+      expect_value(refused, 64'h3A, "parking disabled");
+      expect_status(again, 0, "owner with parking disabled");
+      expect_value(again, 64'h3A, "owner with parking disabled");
+      expect_refused(start_refused, 1, "parking disabled");
+      configure(REG_PARK_TIMEOUT, 300);
+      run(0, swap(3, line_address, 1, 0));
+    end
+    begin
+      bit [15:0] line_address = place(0, 73, 2, 0);
+      amu_txn refused, first_owner, second_owner;
+      configure(REG_HANDOFF_LIMIT, 2);
+      run(0, acquire(5, line_address, 1, 64'h5));
+      for (int h = 6; h <= 7; h++) begin
+        t = acquire(h, line_address, 1, 64'(h));
+        send(0, t);
+        send(0, swap(h - 1, line_address, 1, 0));
+        drain();
+        expect_status(t, 1, "hand-off under the limit");
+      end
+      read_refused(start_refused);
+      refused = acquire(8, line_address, 1, 64'h8);
+      again = acquire(7, line_address, 1, 64'h17);
+      first_owner = acquire(5, line_address, 1, 64'h15);
+      second_owner = acquire(6, line_address, 1, 64'h16);
+      send_spaced('{refused, again, first_owner, second_owner}, 1);
+      drain();
+      expect_status(refused, 2, "hand-off limit reached");
+      expect_value(refused, 64'h7, "hand-off limit reached");
+      expect_status(again, 0, "owner at the hand-off limit");
+      expect_value(again, 64'h7, "owner at the hand-off limit");
+      expect_status(first_owner, 2, "first owner at the hand-off limit");
+      expect_status(second_owner, 2, "second owner at the hand-off limit");
+      expect_refused(start_refused, 3, "hand-off limit reached");
+      configure(REG_HANDOFF_LIMIT, 0);
+      run(0, swap(7, line_address, 1, 0));
+    end
+    begin
+      bit [15:0] line_address = place(0, 74, 3, 0);
+      amu_txn refused;
+      run(0, acquire(9, line_address, 1, 64'h9));
+      waiter = acquire(10, line_address, 1, 64'hA);
+      send(0, waiter);
+      tick(20);
+      expect_waiting(waiter, "first CAS of a host");
+      read_refused(start_refused);
+      refused = acquire(10, line_address, 1, 64'hB);
+      again = acquire(9, line_address, 1, 64'h19);
+      send_spaced('{refused, again}, 1);
+      wait_done(refused);
+      wait_done(again);
+      expect_status(refused, 2, "host with a CAS parked on the line");
+      expect_value(refused, 64'h9, "host with a CAS parked on the line");
+      expect_status(again, 0, "owner beside a parked CAS");
+      expect_value(again, 64'h9, "owner beside a parked CAS");
+      expect_refused(start_refused, 1, "host with a CAS parked on the line");
+      run(0, swap(9, line_address, 1, 0));
+      wait_done(waiter);
+      expect_status(waiter, 1, "hand-off after the refusal");
+      run(0, swap(10, line_address, 1, 0));
+    end
+
+    note("owner: revision 2 identification");
+    ahb_check(REG_ID, ID_VALUE, "revision 2 ID");
+    configure(REG_PARK_TIMEOUT, 32'h100);
+    check_counters("after owner tests");
+    note($sformatf("owner: %0d owner's failed acquires, %0d parks, %0d hand-offs, %0d time-outs, %0d refused",
+                   model.owner_fail_count, model.park_count, model.handoff_count, model.timeout_count,
+                   model.refused_count));
+  endtask
+
   // Park one CAS behind a holder
   task automatic hold_and_park(int bank, int line, output amu_txn waiter, input int host = 2);
     bit [15:0] line_address = place(bank, line, 0, 0);
@@ -1778,7 +2260,10 @@
       wait_done(w);
     end
     configure(REG_PARK_TIMEOUT, 30);
+    // The owner's second acquire above is an ordinary failed CAS and not counted, while a host that
+    // already has a CAS parked on the line is refused and counted
     send(0, acquire(3, place(4, 9, 0, 0), 1, 64'hA));
+    send(0, acquire(3, place(4, 9, 0, 0), 1, 64'hB));
     send(0, make(3'd6, 1, 4'd5, place(4, 9, 0, 0), 0));
     send(0, make(OP_SWAP, 1, 4'd5, place(4, 9, 0, 0) | 16'h2, 0));
     drain();
@@ -1995,6 +2480,25 @@
     drain();
   endtask
 
+  // Every lock-table write matched, and every register file clocked
+  function automatic void check_lock_writes_done();
+    int unmatched = 0;
+    int missing = 0;
+    for (int l = 0; l < LINES; l++) begin
+      unmatched += seen_lock[l].size();
+      missing += model.lock_writes[l].size();
+    end
+    if (unmatched > 0) fail($sformatf("%0d lock-table writes that no operation explains", unmatched));
+    if (missing > 0) fail($sformatf("%0d lock-table writes expected and never seen", missing));
+    foreach (amu_regfile_monitor::clock_edges[m])
+      if (amu_regfile_monitor::clock_edges[m] == 0)
+        fail($sformatf("register file model %s saw no clock edge", amu_regfile_monitor::paths[m]));
+    if (amu_regfile_monitor::paths.size() != 72)
+      fail($sformatf("%0d register file models enrolled, expected 72", amu_regfile_monitor::paths.size()));
+    note($sformatf("lock table: %0d writes checked, %0d reset sweep writes, responses %0d or more cycles after their write",
+                   lock_writes_checked, sweep_writes, write_to_response));
+  endfunction
+
   // Stop a hung run
   initial begin
     longint limit;
@@ -2025,6 +2529,10 @@
     next_id = 0;
     transfers_total = 0;
     record_banks = 0;
+    macros_enrolled = 0;
+    lock_writes_checked = 0;
+    sweep_writes = 0;
+    write_to_response = 1 << 30;
     last_transfer_cycle = 0;
     ahb_go = 0;
     ahb_state = 0;
@@ -2079,6 +2587,7 @@
       "random": test_random();
       "errors": test_errors();
       "locks": test_locks();
+      "owner": test_owner();
       "timeouts": test_timeouts();
       "hotline": test_hotline();
       "ahb": test_ahb();
@@ -2090,6 +2599,7 @@
     if (outstanding() != 0) fail("requests left outstanding at the end");
     for (int b = 0; b < 8; b++)
       if (model.expected_handoff[b] != null) fail($sformatf("bank %0d hand-off never presented", b));
+    check_lock_writes_done();
     $display("FIGURE cycles %0d", cycle);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d failures", failures);
diff -ruN a/tests/reset_xcheck_tb.sv b/tests/reset_xcheck_tb.sv
--- a/tests/reset_xcheck_tb.sv
+++ b/tests/reset_xcheck_tb.sv
@@ -7,7 +7,7 @@
   localparam int ENTRY_EDGES = 4;
   localparam int READY_EDGES = 8;
   localparam int RESPONSE_EDGES = 20;
-  localparam logic [31:0] ID_VALUE = 32'h414D_5501;
+  localparam logic [31:0] ID_VALUE = 32'h414D_5502;
 
   logic         fab_clk = 1'b0;
   logic         fab_rst_n = 1'b0;
