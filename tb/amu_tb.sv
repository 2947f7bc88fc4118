// Linaria-AMU top-level testbench

`timescale 1ns / 1ps

module amu_tb;
  import amu_ref_pkg::*;

  // Clock and reset
  real period_ns;
  logic fab_clk;
  logic fab_rst_n;
  longint cycle;

  // Ports
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [34:0] req_header [4];
  logic [127:0] req_operand [4];
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  logic [80:0] rsp_payload [4];
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  amu_top dut (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .req0_valid(req_valid[0]), .req0_ready(req_ready[0]),
    .req0_header(req_header[0]), .req0_operand(req_operand[0]),
    .req1_valid(req_valid[1]), .req1_ready(req_ready[1]),
    .req1_header(req_header[1]), .req1_operand(req_operand[1]),
    .req2_valid(req_valid[2]), .req2_ready(req_ready[2]),
    .req2_header(req_header[2]), .req2_operand(req_operand[2]),
    .req3_valid(req_valid[3]), .req3_ready(req_ready[3]),
    .req3_header(req_header[3]), .req3_operand(req_operand[3]),
    .rsp0_valid(rsp_valid[0]), .rsp0_ready(rsp_ready[0]), .rsp0_payload(rsp_payload[0]),
    .rsp1_valid(rsp_valid[1]), .rsp1_ready(rsp_ready[1]), .rsp1_payload(rsp_payload[1]),
    .rsp2_valid(rsp_valid[2]), .rsp2_ready(rsp_ready[2]), .rsp2_payload(rsp_payload[2]),
    .rsp3_valid(rsp_valid[3]), .rsp3_ready(rsp_ready[3]), .rsp3_payload(rsp_payload[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  amu_model model;
  string test_name;
  int seed;
  int failures;
  bit checks_on;
  bit flushing;
  bit shifting;
  longint reset_fall;
  longint reset_rise;
  bit reset_low;

  amu_txn req_queue [4][$];
  amu_txn driving [4];
  bit driving_taken [4];
  int gap_percent;
  int ready_percent;
  bit [1023:0] tag_busy [16];
  int next_tag [16];
  amu_txn by_tag [16][1024];
  amu_txn unresolved [4][8][$];
  amu_txn showing [4];
  bit [80:0] shown_payload [4];
  int next_id;

  // Event edges for the counters
  // kind 0 to 3 is a request at that port, 10 + status a response
  longint event_edges [$];
  int event_kinds [$];
  longint counter_clear_edge;
  int transfers_total;
  longint transfer_edges [$];
  bit record_banks;
  longint bank_presented [8][$];
  longint last_transfer_cycle;

  // AHB master
  bit ahb_go;
  int ahb_state;
  bit [11:0] ahb_req_address;
  bit ahb_req_write;
  bit [31:0] ahb_req_data;
  bit [2:0] ahb_req_size;
  bit ahb_done;
  bit [31:0] ahb_read_data;
  int ahb_wait_cycles;
  int ahb_error_cycles;
  bit ahb_error_final;
  longint ahb_end_edge;
  longint ahb_address_cycle;

  event cycle_done;

  // Lock-table writes seen at the register file models
  // A time-out is decided at least LOCK_TO_RESPONSE cycles before its response is presented, as is any
  // operation's lock-table write. The model drops a waiter when it sees the time-out's response, which can
  // be after a write that still held it, so a waiter that the model has dropped and whose time-out response
  // came that late may be in the write. A waiter that the model still holds must be.
  localparam int LOCK_TO_RESPONSE = 3;
  localparam int BANK_RESET_EDGES = 5;
  int lock_macro_bank [int];
  bit [31:0] seen_lock [LINES][$];
  longint seen_lock_cycle [LINES][$];
  int seen_lines [$];
  bit macros_enrolled;
  longint lock_writes_checked;
  longint sweep_writes;
  longint timeout_presented [LINES][16];
  bit [127:0] swept [8];
  longint write_to_response;

  // Generate the clock
  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    fab_clk = 0;
    forever begin
      #(period_ns / 2.0);
      amu_regfile_monitor::clock_rise = $realtime;
      fab_clk = 1;
      #(period_ns / 2.0) fab_clk = 0;
    end
  end

  always @(posedge fab_clk) cycle <= cycle + 1;

  // Report
  function void fail(string text);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  function void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Reset state of the block, seen from the bench
  function bit surely_in_reset(longint k);
    if (reset_low) return k >= reset_fall + 3;
    return k <= reset_rise + 1 && reset_rise >= 0;
  endfunction

  function bit maybe_in_reset(longint k);
    if (reset_low) return k >= reset_fall + 1;
    return k <= reset_rise + 2 && reset_rise >= 0;
  endfunction

  // Allocate a free tag for the host
  function automatic amu_txn make(bit [2:0] opcode, bit [1:0] size, bit [3:0] host,
                                  bit [15:0] offset, bit [127:0] operand);
    amu_txn t = new(opcode, size, host, offset, operand);
    int guard = 0;
    while (tag_busy[host][next_tag[host]] && guard < 1024) begin
      next_tag[host] = (next_tag[host] + 1) % 1024;
      guard++;
    end
    if (guard >= 1024) fail($sformatf("no free tag for host %0d", host));
    t.tag = next_tag[host];
    tag_busy[host][t.tag] = 1;
    next_tag[host] = (next_tag[host] + 1) % 1024;
    t.id = next_id++;
    return t;
  endfunction

  function automatic bit [15:0] place(int bank, int line, int word, int half);
    return {line[7:0], bank[2:0], word[1:0], half[0], 2'b00};
  endfunction

  function automatic bit [127:0] operand64(bit [63:0] first, bit [63:0] second);
    return {second, first};
  endfunction

  function automatic bit [127:0] operand32(bit [31:0] first, bit [31:0] second);
    return {32'hDEAD_0000 ^ 32'($urandom), second, 32'hBEEF_0000 ^ 32'($urandom), first};
  endfunction

  // Count acquires of other ports that may have parked before t
  function automatic int pending_acquires(amu_txn t);
    int count = 0;
    for (int p = 0; p < 4; p++)
      if (p != t.port)
        for (int i = 0; i < unresolved[p][t.bank()].size(); i++)
          if (unresolved[p][t.bank()][i] != t && unresolved[p][t.bank()][i].is_acquire()) count++;
    return count;
  endfunction

  // Place parks in the bank order. A port's requests to one bank execute in order, so every older
  // request of the port to that bank that has no response yet must have parked.
  function automatic void resolve_before(amu_txn t, longint k);
    int b = t.bank();
    int p = t.port;
    bit listed = 0;
    for (int i = 0; i < unresolved[p][b].size(); i++) if (unresolved[p][b][i] == t) listed = 1;
    if (!listed) return;
    while (unresolved[p][b].size() > 0 && unresolved[p][b][0] != t) begin
      amu_txn q = unresolved[p][b].pop_front();
      if (!model.park(q, k, pending_acquires(q)))
        fail($sformatf("%s (%s)", model.message, q.describe()));
    end
    if (unresolved[p][b].size() > 0) void'(unresolved[p][b].pop_front());
  endfunction

  // Check a response when it is first presented
  function automatic void present(int p, bit [80:0] payload, longint k);
    bit [2:0] status = payload[80:78];
    bit [3:0] host = payload[77:74];
    bit [9:0] tag = payload[73:64];
    bit [63:0] value = payload[63:0];
    amu_txn t = by_tag[host][tag];
    bit ok;
    if (t == null || t.is_presented) begin
      fail($sformatf("unexpected response on port %0d: status %0d host %0d tag %0d value 0x%016h",
                     p, status, host, tag, value));
      return;
    end
    t.is_presented = 1;
    t.presented = k;
    t.status = status;
    t.value = value;
    if (p != host[3:2]) fail($sformatf("response for host %0d on port %0d", host, p));
    if (record_banks) bank_presented[t.bank()].push_back(k);
    if (flushing) return;

    if (model.expected_handoff[t.bank()] != null && status != 1)
      fail($sformatf("bank %0d: status %0d response where the hand-off to host %0d tag %0d was due",
                     t.bank(), status, model.expected_handoff[t.bank()].host,
                     model.expected_handoff[t.bank()].tag));
    case (status)
      1: begin
        resolve_before(t, k);
        ok = model.handoff(t, value);
      end
      3: begin
        resolve_before(t, k);
        ok = 1;
        if (!t.is_parked) ok = model.park(t, k, pending_acquires(t));
        if (ok) ok = model.timeout(t, value, k);
        if (ok) timeout_presented[t.line()][t.host] = k;
      end
      default: begin
        resolve_before(t, k);
        if (t.is_parked) begin
          ok = 0;
          model.message = $sformatf("parked CAS completed with status %0d", status);
        end
        else ok = model.execute(t, status, value, k, pending_acquires(t));
      end
    endcase
    if (!ok) fail($sformatf("%s (%s)", model.message, t.describe()));
  endfunction

  function automatic void complete(amu_txn t, longint edge_number);
    t.transferred = edge_number;
    t.is_done = 1;
    by_tag[t.host][t.tag] = null;
    tag_busy[t.host][t.tag] = 0;
    event_edges.push_back(edge_number);
    event_kinds.push_back(10 + t.status);
    transfers_total++;
    transfer_edges.push_back(edge_number);
    last_transfer_cycle = cycle;
  endfunction

  // Drop everything in flight
  function automatic void flush_all();
    for (int p = 0; p < 4; p++) begin
      req_queue[p].delete();
      driving[p] = null;
      driving_taken[p] = 0;
      showing[p] = null;
      for (int b = 0; b < 8; b++) unresolved[p][b].delete();
    end
    for (int l = 0; l < LINES; l++) begin
      seen_lock[l].delete();
      seen_lock_cycle[l].delete();
      for (int h = 0; h < 16; h++) timeout_presented[l][h] = -1000;
    end
    seen_lines.delete();
    for (int h = 0; h < 16; h++) begin
      tag_busy[h] = '0;
      for (int g = 0; g < 1024; g++) by_tag[h][g] = null;
    end
    event_edges.delete();
    event_kinds.delete();
    counter_clear_edge = cycle;
    model.reset();
  endfunction

  // Whether a bank's register files are swept at the edge that sample k follows
  // Reset passes the two synchronizer stages, the top's bank reset register and the bank's own.
  function bit bank_in_reset(longint k);
    if (reset_low) return k >= reset_fall + BANK_RESET_EDGES;
    return k >= reset_fall + BANK_RESET_EDGES && k <= reset_rise + BANK_RESET_EDGES - 1;
  endfunction

  // Check that a reset of full length cleared every lock-table row
  function automatic void check_sweep(longint k);
    if (reset_low && k == reset_fall + 1)
      for (int b = 0; b < 8; b++) swept[b] = '0;
    if (!reset_low && k == reset_rise + 5 && reset_rise - reset_fall >= RESET_CYCLES)
      for (int b = 0; b < 8; b++)
        if (swept[b] != '1)
          fail($sformatf("bank %0d lock table: %0d rows not cleared in a reset of %0d cycles", b,
                         128 - $countones(swept[b]), reset_rise - reset_fall));
  endfunction

  // Find the register file models of every bank
  // The path names the bank instance and, below it, the lock table or the data macro, in RTL and netlists alike.
  function automatic void enrol_macros();
    int lock_count [8];
    int data_count [8];
    macros_enrolled = 1;
    foreach (amu_regfile_monitor::paths[m]) begin
      string path = amu_regfile_monitor::paths[m];
      int bank = -1;
      bit is_lock = 0;
      bit is_data = 0;
      for (int i = 0; i + 7 <= path.len(); i++) begin
        if (path.substr(i, i + 5) == "u_bank" && path[i + 6] >= "0" && path[i + 6] <= "7")
          bank = path[i + 6] - "0";
        if (i + 6 <= path.len() && path.substr(i, i + 5) == "u_lock") is_lock = 1;
        if (path.substr(i, i + 6) == "g_data[") is_data = 1;
      end
      if (bank < 0 || is_lock == is_data) begin
        fail($sformatf("register file model %s is neither a lock table nor a data macro of a bank", path));
        continue;
      end
      if (is_lock) begin
        lock_count[bank]++;
        lock_macro_bank[m] = bank;
        amu_regfile_monitor::watched[m] = 1;
      end
      else data_count[bank]++;
    end
    for (int b = 0; b < 8; b++)
      if (lock_count[b] != 1 || data_count[b] != 8)
        fail($sformatf("bank %0d has %0d lock table and %0d data macro models, expected 1 and 8", b,
                       lock_count[b], data_count[b]));
  endfunction

  // Take the writes and clock faults that the models saw at the last edge
  function automatic void collect_lock_writes(longint k);
    while (amu_regfile_monitor::faults.size() > 0) fail(amu_regfile_monitor::faults.pop_front());
    while (amu_regfile_monitor::writes.size() > 0) begin
      amu_regfile_monitor::regfile_write w = amu_regfile_monitor::writes.pop_front();
      int bank = lock_macro_bank[w.macro];
      int line;
      bit [31:0] entry;
      if (!checks_on || shifting) continue;

      // Skip the power-on edges before reset reaches the banks, whose state is random until then
      if (reset_low && reset_fall == 0 && k < BANK_RESET_EDGES) continue;

      // Check the reset sweep
      if (w.mask == '1) begin
        if (w.data != 0 || !bank_in_reset(k))
          fail($sformatf("bank %0d lock table: whole row %0d written with 0x%016h outside reset", bank, w.row,
                         w.data));
        swept[bank][w.row] = 1;
        sweep_writes++;
        continue;
      end
      if (w.mask == {32'hFFFF_FFFF, 32'h0}) begin
        line = {w.row, 1'b1};
        entry = w.data[63:32];
      end
      else if (w.mask == {32'h0, 32'hFFFF_FFFF}) begin
        line = {w.row, 1'b0};
        entry = w.data[31:0];
      end
      else begin
        fail($sformatf("bank %0d lock table: row %0d written with mask 0x%016h", bank, w.row, w.mask));
        continue;
      end
      // Drop writes of operations that the reset cuts off, as the bench drops their responses
      if (reset_low && k < reset_fall + BANK_RESET_EDGES) continue;
      if (bank_in_reset(k)) begin
        fail($sformatf("bank %0d lock table: line %0d written in reset, %0d cycles after fab_rst_n fell", bank,
                       line, k - reset_fall));
        continue;
      end
      seen_lock[line * 8 + bank].push_back(entry);
      seen_lock_cycle[line * 8 + bank].push_back(k);
      seen_lines.push_back(line * 8 + bank);
    end
  endfunction

  // Compare the writes of each line, in order, with the model's expected entries
  function automatic void compare_lock_writes();
    int lines [$] = {seen_lines, model.written_lines};
    seen_lines.delete();
    model.written_lines.delete();
    foreach (lines[i]) begin
      int l = lines[i];
      while (seen_lock[l].size() > 0 && model.lock_writes[l].size() > 0) begin
        bit [31:0] seen = seen_lock[l].pop_front();
        longint when = seen_lock_cycle[l].pop_front();
        bit [31:0] expected = model.lock_writes[l].pop_front();
        longint presented = model.lock_write_responses[l].pop_front();
        bit [31:0] either = 0;
        for (int h = 0; h < 16; h++)
          if (!expected[11 + h] && timeout_presented[l][h] >= when + LOCK_TO_RESPONSE) either[11 + h] = 1;
        lock_writes_checked++;
        if (presented >= 0 && presented - when < write_to_response) write_to_response = presented - when;
        if (presented >= 0 && presented - when < LOCK_TO_RESPONSE)
          fail($sformatf("bank %0d line %0d: response presented %0d cycles after its lock-table write, expected %0d or more",
                         l % 8, l / 8, presented - when, LOCK_TO_RESPONSE));
        if ((seen & ~either) != (expected & ~either))
          fail($sformatf("bank %0d line %0d lock entry written at cycle %0d: held %0d owner %0d waiters 0x%04h count %0d word %0d half %0d wide %0d, expected held %0d owner %0d waiters 0x%04h (0x%04h either) count %0d word %0d half %0d wide %0d",
                         l % 8, l / 8, when, seen[31], seen[30:27], seen[26:11], seen[10:4], seen[3:2], seen[1],
                         seen[0], expected[31], expected[30:27], expected[26:11], either[26:11], expected[10:4],
                         expected[3:2], expected[1], expected[0]));
      end
    end
  endfunction

  // Drive the inputs for the next edge
  task automatic drive();
    for (int p = 0; p < 4; p++) begin
      if (driving_taken[p]) begin
        driving[p] = null;
        driving_taken[p] = 0;
      end
      if (driving[p] == null && req_queue[p].size() > 0 && ($urandom % 100) >= gap_percent) begin
        driving[p] = req_queue[p].pop_front();
        driving[p].port = p;
      end
      if (driving[p] != null) begin
        req_valid[p] <= 1;
        req_header[p] <= driving[p].header();
        req_operand[p] <= driving[p].operand;
      end
      else begin
        req_valid[p] <= 0;
        req_header[p] <= {$urandom, $urandom};
        req_operand[p] <= {$urandom, $urandom, $urandom, $urandom};
      end
      rsp_ready[p] <= (ready_percent >= 100) || (($urandom % 100) < ready_percent);
    end

    // Drive the AHB address and data phases
    case (ahb_state)
      0: if (ahb_go) begin
        ahb_go = 0;
        ahb_hsel <= 1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= ahb_req_address;
        ahb_hwrite <= ahb_req_write;
        ahb_hsize <= ahb_req_size;
        ahb_hwdata <= $urandom;
        ahb_address_cycle = cycle;
        ahb_state = 1;
      end
      else begin
        ahb_hsel <= $urandom;
        ahb_htrans <= 2'b00;
        ahb_haddr <= $urandom;
        ahb_hwrite <= $urandom;
        ahb_hsize <= 3'd2;
        ahb_hwdata <= $urandom;
      end
      2: begin
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= $urandom;
        ahb_hwdata <= ahb_req_write ? ahb_req_data : 32'($urandom);
      end
      default: ;
    endcase
  endtask

  // Sample the outputs after the inputs have settled
  task automatic sample();
    longint k = cycle;
    bit [7:0] bank_mask = 0;

    if (!macros_enrolled) enrol_macros();
    collect_lock_writes(k);
    if (checks_on) check_sweep(k);

    if (flushing && reset_low && k >= reset_fall + 3) begin
      flush_all();
      flushing = 0;
    end

    if (checks_on && !shifting) begin
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p]))
          fail($sformatf("unknown handshake output on port %0d", p));
        if (surely_in_reset(k) && (req_ready[p] !== 0 || rsp_valid[p] !== 0))
          fail($sformatf("port %0d ready %b valid %b during reset", p, req_ready[p], rsp_valid[p]));
      end
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) fail("unknown AHB response");
      if (ahb_state != 2 && ahb_hreadyout !== 1) fail("hreadyout low with no transfer pending");
      if (ahb_state != 2 && !maybe_in_reset(k) && ahb_hresp !== 0) fail("hresp high with no transfer pending");
      if (!reset_low && reset_rise >= 0 && k == reset_rise + 7)
        for (int p = 0; p < 4; p++)
          if (req_ready[p] !== 1) fail($sformatf("port %0d not ready 4 edges after reset", p));
    end

    if (!checks_on || shifting) begin
      for (int p = 0; p < 4; p++) showing[p] = null;
    end
    else begin
      // Record accepted requests
      for (int p = 0; p < 4; p++)
        if (req_valid[p] && req_ready[p] === 1 && driving[p] != null) begin
          amu_txn t = driving[p];
          driving_taken[p] = 1;
          t.accepted = k + 1;
          t.is_accepted = 1;
          by_tag[t.host][t.tag] = t;
          unresolved[p][t.bank()].push_back(t);
          event_edges.push_back(k + 1);
          event_kinds.push_back(p);
        end

      // Check responses
      for (int p = 0; p < 4; p++) begin
        if (rsp_valid[p] === 1) begin
          if ($isunknown(rsp_payload[p]))
            fail($sformatf("unknown payload on port %0d: %h", p, rsp_payload[p]));
          if (showing[p] == null) begin
            bit [3:0] host = rsp_payload[p][77:74];
            amu_txn t = by_tag[host][rsp_payload[p][73:64]];
            if (t != null) begin
              if (bank_mask[t.bank()])
                fail($sformatf("bank %0d presented two responses in one cycle", t.bank()));
              bank_mask[t.bank()] = 1;
            end
            present(p, rsp_payload[p], k);
            if (t == null) t = new(0, 0, 0, 0, 0);
            showing[p] = t;
            shown_payload[p] = rsp_payload[p];
          end
          else if (rsp_payload[p] !== shown_payload[p])
            fail($sformatf("payload on port %0d changed before its transfer", p));
          if (rsp_ready[p]) begin
            if (showing[p].is_presented && by_tag[showing[p].host][showing[p].tag] == showing[p])
              complete(showing[p], k + 1);
            showing[p] = null;
          end
        end
        else if (showing[p] != null && !surely_in_reset(k) && !maybe_in_reset(k))
          fail($sformatf("rsp%0d_valid fell without a transfer", p));
        else showing[p] = null;
      end
    end

    compare_lock_writes();

    // Follow the AHB data phase
    if (ahb_state == 1) begin
      if (ahb_hreadyout === 1) begin
        ahb_state = 2;
        ahb_wait_cycles = 0;
        ahb_error_cycles = 0;
      end
    end
    else if (ahb_state == 2) begin
      if (ahb_hreadyout === 1) begin
        ahb_error_final = ahb_hresp;
        ahb_read_data = ahb_hrdata;
        ahb_end_edge = k + 1;
        ahb_state = 0;
        ahb_done = 1;
        if (ahb_req_write && !ahb_hresp && ahb_error_cycles == 0)
          model.write_register(ahb_req_address, ahb_req_data, k + 1);
      end
      else if (ahb_hresp === 1) ahb_error_cycles++;
      else ahb_wait_cycles++;
    end
  endtask

  initial begin
    forever begin
      @(negedge fab_clk);
      drive();
      #0.02;
      sample();
      ->cycle_done;
    end
  end

  // Wait for cycles
  task automatic tick(int n = 1);
    repeat (n) @(cycle_done);
  endtask

  function automatic int outstanding();
    int count = 0;
    for (int h = 0; h < 16; h++)
      for (int g = 0; g < 1024; g++)
        if (by_tag[h][g] != null) count++;
    return count;
  endfunction

  function automatic bit queues_empty();
    for (int p = 0; p < 4; p++)
      if (req_queue[p].size() > 0 || driving[p] != null) return 0;
    return 1;
  endfunction

  task automatic send(int port, amu_txn t);
    t.port = port;
    req_queue[port].push_back(t);
  endtask

  task automatic wait_done(amu_txn t, int limit = 3000);
    int n = 0;
    while (!t.is_done && n < limit) begin
      tick();
      n++;
    end
    if (!t.is_done) fail($sformatf("no response within %0d cycles for %s", limit, t.describe()));
  endtask

  // Wait until nothing is outstanding
  task automatic drain(int limit = 70000);
    longint start = cycle;
    while ((!queues_empty() || outstanding() > 0) && cycle - start < limit) tick();
    if (!queues_empty() || outstanding() > 0) begin
      int shown = 0;
      fail($sformatf("%0d requests still outstanding after %0d cycles", outstanding(), limit));
      for (int h = 0; h < 16; h++)
        for (int g = 0; g < 1024; g++)
          if (by_tag[h][g] != null && shown < 8) begin
            $display("  outstanding: %s accepted %0d", by_tag[h][g].describe(), by_tag[h][g].accepted);
            shown++;
          end
    end
    tick(2);
  endtask

  task automatic run(int port, amu_txn t);
    send(port, t);
    wait_done(t);
  endtask

  task automatic expect_status(amu_txn t, int status, string what);
    if (!t.is_done) return;
    if (t.status != status)
      fail($sformatf("%s: status %0d, expected %0d (%s)", what, t.status, status, t.describe()));
  endtask

  task automatic expect_value(amu_txn t, bit [63:0] value, string what);
    if (t.is_done && t.value != value)
      fail($sformatf("%s: value 0x%016h, expected 0x%016h", what, t.value, value));
  endtask

  task automatic expect_waiting(amu_txn t, string what);
    if (t.is_presented) fail($sformatf("%s: got status %0d, expected it to park", what, t.status));
  endtask

  task automatic expect_latency(amu_txn t, int latency, string what);
    if (t.is_done && t.transferred - t.accepted != latency)
      fail($sformatf("%s: latency %0d, expected %0d", what, t.transferred - t.accepted, latency));
  endtask

  // Check that two requests of one port reached their bank gap cycles apart
  task automatic expect_spacing(amu_txn first, amu_txn second, int gap, string what);
    if (first.is_accepted && second.is_accepted && second.accepted - first.accepted != gap)
      fail($sformatf("%s: requests accepted %0d cycles apart, expected %0d", what,
                     second.accepted - first.accepted, gap));
  endtask

  // Run AHB transfers
  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    ahb_req_address = address;
    ahb_req_write = write;
    ahb_req_data = data;
    ahb_req_size = size;
    ahb_done = 0;
    ahb_go = 1;
    while (!ahb_done) tick();
  endtask

  task automatic ahb_okay(string what);
    if (ahb_error_final || ahb_error_cycles != 0 || ahb_wait_cycles != 0)
      fail($sformatf("%s: AHB response error %0d/%0d waits %0d, expected OKAY with no wait", what,
                     ahb_error_cycles, ahb_error_final, ahb_wait_cycles));
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    ahb_transfer(1, address, data, size);
    ahb_okay($sformatf("write 0x%03h", address));
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    ahb_transfer(0, address, 0);
    ahb_okay($sformatf("read 0x%03h", address));
    data = ahb_read_data;
  endtask

  task automatic ahb_check(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Write a setting and wait until every later request sees it
  task automatic configure(bit [11:0] address, bit [31:0] data);
    ahb_write(address, data);
    tick(CONFIG_DELAY + 1);
  endtask

  // Check counters against the recorded events
  function automatic bit counted_by(int index, int kind);
    case (index)
      0, 1, 2, 3: return kind == index;
      4: return kind == 11;
      5: return kind == 12;
      6: return kind == 13;
      default: return kind == 14 || kind == 15;
    endcase
  endfunction

  task automatic check_counters(string what);
    bit [31:0] data;
    for (int index = 0; index < 8; index++) begin
      bit [11:0] address;
      longint low, high;
      address = 12'h020 + 12'(4 * index);
      ahb_read(address, data);
      low = 0;
      high = 0;
      foreach (event_edges[i])
        if (counted_by(index, event_kinds[i])) begin
          if (event_edges[i] >= counter_clear_edge && event_edges[i] <= ahb_end_edge - 5) low++;
          if (event_edges[i] >= counter_clear_edge - 4 && event_edges[i] <= ahb_end_edge) high++;
        end
      if (data < low || data > high)
        fail($sformatf("%s: counter 0x%03h reads %0d, expected %0d to %0d", what, address, data, low,
                       high));
    end
  endtask

  // Drive reset
  task automatic assert_reset();
    @(negedge fab_clk);
    fab_rst_n = 0;
    reset_low = 1;
    reset_fall = cycle;
    flushing = 1;
  endtask

  task automatic release_reset();
    @(negedge fab_clk);
    fab_rst_n = 1;
    reset_low = 0;
    reset_rise = cycle;
  endtask

  task automatic reset_block(int cycles = RESET_CYCLES);
    assert_reset();
    tick(cycles - 1);
    release_reset();
    tick(8);
  endtask

  // Make random requests. Each port owns the lines whose index in the bank equals the port modulo 4,
  // so that the order of all operations on a line is known.
  bit [63:0] shadow [WORDS];

  function automatic amu_txn random_request(int port, bit own_hosts, int error_percent);
    int bank = $urandom % 8;
    int line = 4 * ($urandom % 4) + port;
    int word = ($urandom % 3 == 0) ? $urandom % 4 : $urandom % 2;
    bit [1:0] size = $urandom % 2;
    bit half = size ? 0 : $urandom % 2;
    bit [3:0] host = own_hosts ? 4'(4 * port + $urandom % 4) : 4'($urandom % 16);
    int pick = $urandom % 100;
    bit [2:0] opcode;
    bit [63:0] first, second;
    bit [15:0] offset = place(bank, line, word, half);
    if (pick < 30) begin
      opcode = OP_FETCHADD;
      case ($urandom % 4)
        0: first = 64'hFFFF_FFFF_FFFF_FFFF - $urandom % 3;
        1: first = {$urandom, $urandom};
        default: first = $urandom % 4;
      endcase
    end
    else if (pick < 52) begin
      opcode = OP_SWAP;
      first = ($urandom % 5 < 2) ? 0 : $urandom % 6;
    end
    else begin
      opcode = OP_CAS;
      if ($urandom % 5 < 3) begin
        first = 0;
        second = ($urandom % 2) ? 64'(1 + $urandom % 7) : {$urandom, $urandom} | 64'h1;
      end
      else begin
        first = $urandom % 4;
        second = $urandom % 8;
      end
    end
    if (($urandom % 100) < error_percent) begin
      case ($urandom % 3)
        0: opcode = 3 + $urandom % 5;
        1: size = 2 + $urandom % 2;
        default: offset[1:0] = 1 + $urandom % 3;
      endcase
    end
    if (size[0] || size > 1)
      return make(opcode, size, host, offset, operand64(first, second));
    return make(opcode, size, host, offset, operand32(first[31:0], second[31:0]));
  endfunction

  // Tests

  task automatic test_latency();
    int worst = 0, best = 1000;
    note("latency: one request at a time, every port to every bank");
    for (int b = 0; b < 8; b++) begin
      int bank_latency = -1;
      for (int p = 0; p < 4; p++) begin
        amu_txn t = make(OP_FETCHADD, 1, 4'(4 * p + b % 4), place(b, 3 * b + p, p, 0),
                         operand64(64'(b + 1), 0));
        run(p, t);
        tick(4);
        if (t.is_done) begin
          int latency = t.transferred - t.accepted;
          if (latency > worst) worst = latency;
          if (latency < best) best = latency;
          if (bank_latency < 0) bank_latency = latency;
          else if (latency != bank_latency)
            fail($sformatf("bank %0d latency %0d from port %0d, %0d from port 0", b, latency, p,
                           bank_latency));
          expect_latency(t, LATENCY, "uncontended request");
        end
      end
      $display("latency bank %0d: %0d cycles", b, bank_latency);
    end

    // Repeat from other ports on 32-bit halves
    for (int b = 0; b < 8; b++) begin
      amu_txn t = make(OP_SWAP, 0, 4'(15 - b), place(b, 200, 3, 1), operand32(32'(b), 0));
      run(b % 4, t);
      tick(3);
      expect_latency(t, LATENCY, "uncontended 32-bit request");
    end
    $display("FIGURE latency_max_cycles %0d", worst);
    $display("FIGURE latency_min_cycles %0d", best);
  endtask

  task automatic test_workload();
    int total = 6144;
    int window_start = 1024;
    int window_length = 4096;
    int sent [4] = '{0, 0, 0, 0};
    int run_line [4];
    int run_left [4] = '{0, 0, 0, 0};
    longint first_edge, window_first, window_last;
    int count = 0;
    int per_bank [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    real rate;
    note("workload: four ports on four banks, runs on one line");
    for (int i = 0; i < WORDS; i++) shadow[i] = 0;
    record_banks = 1;
    while (sent[0] < total || sent[1] < total || sent[2] < total || sent[3] < total) begin
      for (int p = 0; p < 4; p++)
        while (req_queue[p].size() < 2 && sent[p] < total) begin
          int bank = (sent[p] / 64 + 2 * p) % 8;
          int word = $urandom % 4;
          bit [1:0] size = $urandom % 2;
          bit half = size ? 0 : $urandom % 2;
          bit [2:0] opcode = $urandom % 3;
          bit [15:0] offset;
          bit [63:0] old, first, second;
          amu_txn t;
          if (run_left[p] == 0 || sent[p] % 64 == 0) begin
            run_line[p] = $urandom % 256;
            run_left[p] = 2 + $urandom % 12;
          end
          run_left[p]--;
          offset = place(bank, run_line[p], word, half);
          old = shadow[offset[15:3]];
          if (!size[0]) old = half ? {32'd0, old[63:32]} : {32'd0, old[31:0]};
          first = {$urandom, $urandom};
          second = {$urandom, $urandom};
          if (opcode == OP_CAS && $urandom % 2) first = old;
          if (!size[0]) begin
            first[63:32] = 0;
            second[63:32] = 0;
          end
          if (opcode == OP_CAS && first == 0) second = 0;
          case (opcode)
            OP_FETCHADD: old = old + first;
            OP_SWAP: old = first;
            default: if (old == first) old = second;
          endcase
          if (size[0]) shadow[offset[15:3]] = old;
          else if (half) shadow[offset[15:3]][63:32] = old[31:0];
          else shadow[offset[15:3]][31:0] = old[31:0];
          t = size[0] ? make(opcode, size, 4'(4 * p + $urandom % 4), offset, operand64(first, second)) :
              make(opcode, size, 4'(4 * p + $urandom % 4), offset, operand32(first[31:0], second[31:0]));
          send(p, t);
          sent[p]++;
        end
      tick();
    end
    drain();
    record_banks = 0;

    // Measure the steady-state window
    first_edge = transfer_edges[0];
    window_first = first_edge + window_start;
    window_last = window_first + window_length - 1;
    foreach (transfer_edges[i])
      if (transfer_edges[i] >= window_first && transfer_edges[i] <= window_last) count++;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < bank_presented[b].size(); i++)
        if (bank_presented[b][i] + 1 >= window_first && bank_presented[b][i] + 1 <= window_last)
          per_bank[b]++;
      if (per_bank[b] < window_length / 2 - 16 || per_bank[b] > window_length / 2 + 16)
        fail($sformatf("bank %0d completed %0d operations in %0d cycles, half of them active",
                       b, per_bank[b], window_length));
    end
    rate = real'(count) / real'(window_length);
    note($sformatf("workload: %0d responses in %0d cycles", count, window_length));
    $display("FIGURE atomics_per_cycle %0.3f", rate);
    if (count < 4 * window_length)
      fail($sformatf("workload carried %0.3f atomics per cycle, expected 4", rate));
  endtask

  task automatic random_phase(int cycles, bit own_hosts, int error_percent);
    longint stop = cycle + cycles;
    while (cycle < stop) begin
      for (int p = 0; p < 4; p++)
        while (req_queue[p].size() < 2) send(p, random_request(p, own_hosts, error_percent));
      tick();
    end
  endtask

  task automatic test_random();
    int start_count;
    longint start_cycle;
    real rate;
    note("random: uniform banks, no back-pressure");
    random_phase(600, 1, 0);
    start_count = transfers_total;
    start_cycle = cycle;
    random_phase(2000, 1, 0);
    rate = real'(transfers_total - start_count) / real'(cycle - start_cycle);
    $display("FIGURE random_atomics_per_cycle %0.3f", rate);
    drain();
    note($sformatf("random: %0d parks, %0d hand-offs, %0d time-outs, %0d refused so far",
                   model.park_count, model.handoff_count, model.timeout_count, model.refused_count));

    note("random: all hosts, gaps, back-pressure and errors");
    gap_percent = 25;
    ready_percent = 70;
    random_phase(5000, 0, 4);
    gap_percent = 0;
    ready_percent = 100;
    drain();
    check_counters("after random traffic");
    note($sformatf("random: %0d parks, %0d hand-offs, %0d time-outs, %0d refused, %0d acquires, %0d releases",
                   model.park_count, model.handoff_count, model.timeout_count, model.refused_count,
                   model.acquire_count, model.release_count));
  endtask

  task automatic test_errors();
    amu_txn t;
    note("errors: reserved opcodes and sizes");
    for (int opcode = 3; opcode < 8; opcode++)
      for (int size = 0; size < 2; size++) begin
        t = make(3'(opcode), 2'(size), 4'(opcode), place(opcode, 7, 1, 0), operand64(1, 2));
        run(opcode % 4, t);
        expect_status(t, 4, "reserved opcode");
        expect_latency(t, LATENCY, "reserved opcode");
        tick(3);
      end
    for (int size = 2; size < 4; size++)
      for (int opcode = 0; opcode < 3; opcode++) begin
        t = make(3'(opcode), 2'(size), 4'(size + 4), place(size + opcode, 9, 2, 0), operand64(1, 2));
        run(opcode, t);
        expect_status(t, 4, "unsupported size");
        expect_latency(t, LATENCY, "unsupported size");
        tick(3);
      end

    // Check that status 4 wins over status 5
    t = make(3'd5, 1, 4'd3, place(2, 5, 1, 0) | 16'h3, operand64(1, 2));
    run(0, t);
    expect_status(t, 4, "reserved opcode, misaligned");
    t = make(OP_SWAP, 3, 4'd3, place(2, 5, 1, 0) | 16'h6, operand64(1, 2));
    run(1, t);
    expect_status(t, 4, "size 3, misaligned");

    note("errors: misaligned offsets");
    for (int low = 1; low < 8; low++)
      for (int opcode = 0; opcode < 3; opcode++) begin
        t = make(3'(opcode), 1, 4'(low), place(low, 11, opcode, 0) | 16'(low), operand64(5, 6));
        run(low % 4, t);
        expect_status(t, 5, "misaligned 64-bit");
        expect_latency(t, LATENCY, "misaligned 64-bit");
        tick(3);
      end
    for (int low = 1; low < 4; low++) begin
      t = make(OP_FETCHADD, 0, 4'(8 + low), place(low, 12, 3, 1) | 16'(low), operand32(5, 6));
      run(low, t);
      expect_status(t, 5, "misaligned 32-bit");
      tick(3);
    end

    // Check that the window was left unchanged
    for (int b = 0; b < 8; b++) begin
      t = make(OP_FETCHADD, 1, 4'(b), place(b, 11, b % 3, 0), operand64(0, 0));
      run(0, t);
      expect_value(t, 0, "word after rejected requests");
    end

    note("errors: disabled hosts");
    configure(REG_HOST_ENABLE, 32'hFFFF & ~32'h0421);
    for (int h = 0; h < 16; h++) begin
      t = make(OP_FETCHADD, 1, 4'(h), place(h % 8, 20, 0, 0), operand64(1, 0));
      run(h % 4, t);
      expect_status(t, (h == 0 || h == 5 || h == 10) ? 4 : 0, "host enable");
      expect_latency(t, LATENCY, "host enable");
      tick(3);
    end
    configure(REG_HOST_ENABLE, 32'hFFFF);

    for (int h = 0; h < 16; h++) begin
      amu_txn batch [$];
      configure(REG_HOST_ENABLE, 32'hFFFF & ~(32'h1 << h));
      for (int g = 0; g < 16; g++) begin
        t = make(OP_SWAP, 0, 4'(g), place(g % 8, 21 + g / 8, h % 4, 0), operand32(32'(g), 0));
        batch.push_back(t);
        send(g % 4, t);
      end
      drain();
      foreach (batch[g]) expect_status(batch[g], (g == h) ? 4 : 0, $sformatf("host %0d disabled", h));
    end
    configure(REG_HOST_ENABLE, 32'hFFFF);

    note("errors: disabled window");
    configure(REG_CONTROL, 32'h0);
    for (int p = 0; p < 4; p++) begin
      t = make(3'(p % 3), 1, 4'(4 * p + 1), place(2 * p, 20, 0, 0), operand64(1, 0));
      run(p, t);
      expect_status(t, 4, "window disabled");
      expect_latency(t, LATENCY, "window disabled");
      tick(3);
    end
    t = make(OP_FETCHADD, 1, 4'(2), place(2, 20, 0, 0) | 16'h4, operand64(1, 0));
    run(0, t);
    expect_status(t, 4, "window disabled, misaligned");
    configure(REG_CONTROL, 32'h1);
    for (int p = 0; p < 4; p++) begin
      t = make(OP_FETCHADD, 1, 4'(4 * p + 1), place(2 * p, 20, 0, 0), operand64(0, 0));
      run(p, t);
      expect_status(t, 0, "window enabled again");
    end

    note("errors: mixed stream");
    for (int i = 0; i < 400; i++) send(i % 4, random_request(i % 4, 0, 40));
    drain();
    check_counters("after errors");
  endtask

  // Lock helpers, all on port 0 so the bank order is the order sent
  function automatic amu_txn acquire(int host, bit [15:0] offset, bit [1:0] size, bit [63:0] value);
    return size[0] ? make(OP_CAS, size, 4'(host), offset, operand64(0, value)) :
           make(OP_CAS, size, 4'(host), offset, operand32(0, value[31:0]));
  endfunction

  function automatic amu_txn swap(int host, bit [15:0] offset, bit [1:0] size, bit [63:0] value);
    return size[0] ? make(OP_SWAP, size, 4'(host), offset, operand64(value, 0)) :
           make(OP_SWAP, size, 4'(host), offset, operand32(value[31:0], 0));
  endfunction

  function automatic amu_txn fetch_add(int host, bit [15:0] offset, bit [1:0] size, bit [63:0] value);
    return size[0] ? make(OP_FETCHADD, size, 4'(host), offset, operand64(value, 0)) :
           make(OP_FETCHADD, size, 4'(host), offset, operand32(value[31:0], 0));
  endfunction

  function automatic amu_txn cas(int host, bit [15:0] offset, bit [1:0] size, bit [63:0] compare,
                                 bit [63:0] value);
    return size[0] ? make(OP_CAS, size, 4'(host), offset, operand64(compare, value)) :
           make(OP_CAS, size, 4'(host), offset, operand32(compare[31:0], value[31:0]));
  endfunction

  task automatic test_locks();
    amu_txn t, holder, b_wait, c_wait, again;
    amu_txn waiters [$];
    bit [15:0] lock = place(1, 40, 2, 0);
    bit [15:0] lock32 = place(1, 41, 1, 1);

    note("locks: acquire, park, refusals and releases");
    configure(REG_PARK_TIMEOUT, 2000);
    holder = acquire(1, lock, 1, 64'h11);
    run(0, holder);
    expect_status(holder, 0, "acquire of a free line");
    expect_value(holder, 0, "acquire of a free line");
    // The owner's own acquire fails as an ordinary CAS
    t = acquire(1, lock, 1, 64'h12);
    run(0, t);
    expect_status(t, 0, "owner acquires again");
    expect_value(t, 64'h11, "owner acquires again");
    b_wait = acquire(2, lock, 1, 64'h22);
    send(0, b_wait);
    c_wait = acquire(3, lock, 1, 64'h33);
    send(0, c_wait);
    again = acquire(2, lock, 1, 64'h24);
    run(0, again);
    expect_status(again, 2, "host with a parked CAS acquires again");
    tick(20);
    expect_waiting(b_wait, "first waiter");
    expect_waiting(c_wait, "second waiter");

    // Write the lock word without releasing it
    t = fetch_add(5, lock, 1, 0);
    run(0, t);
    expect_status(t, 0, "FetchAdd 0 on a held lock word");
    t = swap(6, lock, 1, 64'h77);
    run(0, t);
    expect_value(t, 64'h11, "Swap on a held lock word");
    t = acquire(1, lock, 1, 64'h13);
    run(0, t);
    expect_status(t, 0, "owner after a foreign Swap");
    expect_value(t, 64'h77, "owner after a foreign Swap");
    t = acquire(7, lock ^ 16'h0008, 1, 64'h5);
    run(0, t);
    expect_status(t, 0, "acquire on another word of a held line");
    t = swap(6, lock ^ 16'h0008, 1, 0);
    run(0, t);

    // Release by a non-owner Swap
    t = swap(9, lock, 1, 0);
    run(0, t);
    wait_done(b_wait);
    expect_status(b_wait, 1, "hand-off to the oldest waiter");
    expect_waiting(c_wait, "second waiter after the first hand-off");

    // Release by FetchAdd
    t = fetch_add(2, lock, 1, 64'hFFFF_FFFF_FFFF_FFDE);
    run(0, t);
    expect_value(t, 64'h22, "lock word after hand-off");
    wait_done(c_wait);
    expect_status(c_wait, 1, "hand-off by a FetchAdd release");

    // Release by CAS with no waiter left
    t = cas(3, lock, 1, 64'h33, 0);
    run(0, t);
    expect_value(t, 64'h33, "CAS release");
    t = acquire(4, lock, 1, 64'h44);
    run(0, t);
    expect_status(t, 0, "acquire after the line was freed");
    expect_value(t, 0, "acquire after the line was freed");
    t = swap(4, lock, 1, 0);
    run(0, t);

    note("locks: 32-bit lock word, other sizes and halves");
    holder = acquire(1, lock32, 0, 32'h51);
    run(0, holder);
    b_wait = acquire(2, lock32, 0, 32'h52);
    send(0, b_wait);
    t = acquire(3, lock32 & ~16'h4, 1, 64'h53);
    run(0, t);
    expect_status(t, 0, "64-bit acquire over a 32-bit lock word executes at once");
    expect_value(t, 64'h51_0000_0000, "64-bit acquire over a 32-bit lock word");
    t = acquire(3, lock32 & ~16'h4, 0, 32'h54);
    run(0, t);
    expect_status(t, 0, "acquire on the other half executes at once");
    t = swap(3, lock32 & ~16'h4, 0, 0);
    run(0, t);
    expect_value(t, 32'h54, "other half after the acquire");
    expect_waiting(b_wait, "32-bit waiter after other-half writes");
    t = swap(3, lock32 & ~16'h4, 1, 64'h0000_0000_0000_0099);
    run(0, t);
    wait_done(b_wait);
    expect_status(b_wait, 1, "64-bit write releasing a 32-bit lock word");
    t = fetch_add(5, lock32 & ~16'h4, 1, 0);
    run(0, t);
    expect_value(t, 64'h52_0000_0099, "hand-off value in the lock half only");
    t = swap(2, lock32, 0, 0);
    run(0, t);

    note("locks: 32-bit release of a 64-bit lock word");
    begin
      bit [15:0] wide = place(1, 42, 3, 0);
      bit [63:0] values [2] = '{64'h1234_5678_9ABC_DEF0, 64'h0000_0001_0000_0000};
      foreach (values[i]) begin
        run(0, acquire(1, wide, 1, 64'h21));
        b_wait = acquire(2, wide, 1, values[i]);
        send(0, b_wait);
        t = swap(3, wide, 0, 0);
        run(0, t);
        wait_done(b_wait);
        expect_status(b_wait, 1, "hand-off after a 32-bit release");
        t = fetch_add(4, wide, 1, 0);
        run(0, t);
        expect_value(t, values[i], "64-bit lock word after a 32-bit release and hand-off");
        run(0, swap(2, wide, 1, 0));
      end
    end

    note("locks: wait buffer full and parking disabled");
    begin
      bit [15:0] first_line = place(2, 10, 0, 0);
      bit [15:0] second_line = place(2, 11, 3, 1);
      run(0, acquire(0, first_line, 1, 64'hA0));
      run(0, acquire(0, second_line, 0, 32'hB0));
      waiters.delete();
      for (int h = 1; h <= WAIT_ENTRIES; h++) begin
        t = acquire(h, (h % 2) ? first_line : second_line, (h % 2) ? 2'd1 : 2'd0,
                    {$urandom, $urandom} | 64'h1);
        waiters.push_back(t);
        send(0, t);
      end
      t = acquire(13, second_line, 0, 32'hD);
      run(0, t);
      expect_status(t, 2, "thirteenth waiter with the buffer full");
      expect_value(t, 32'hB0, "refused waiter");
      foreach (waiters[i]) expect_waiting(waiters[i], "waiter in a full buffer");
      t = acquire(14, place(2, 12, 0, 0), 1, 64'h1);
      run(0, t);
      expect_status(t, 0, "acquire of a free line with the buffer full");
      run(0, swap(14, place(2, 12, 0, 0), 1, 0));

      // Empty the buffer by hand-offs
      for (int i = 0; i < WAIT_ENTRIES / 2; i++) send(0, swap(15, first_line, 1, 0));
      for (int i = 0; i < WAIT_ENTRIES / 2; i++) send(0, swap(15, second_line, 0, 0));
      drain();
      foreach (waiters[i]) expect_status(waiters[i], 1, "hand-off out of a full buffer");
      send(0, swap(15, first_line, 1, 0));
      send(0, swap(15, second_line, 0, 0));
      drain();

      configure(REG_PARK_TIMEOUT, 0);
      run(0, acquire(3, first_line, 1, 64'h3));
      t = acquire(4, first_line, 1, 64'h4);
      run(0, t);
      expect_status(t, 2, "parking disabled");
      configure(REG_PARK_TIMEOUT, 2000);
      t = acquire(4, first_line, 1, 64'h4);
      send(0, t);
      run(0, swap(3, first_line, 1, 0));
      wait_done(t);
      expect_status(t, 1, "parking enabled again");
      run(0, swap(3, first_line, 1, 0));
    end

    note("locks: hand-off limit");
    begin
      int limits [7] = '{1, 2, 5, 8, 16, 32, 64};
      bit [15:0] line_address = place(5, 30, 1, 0);
      configure(REG_HANDOFF_LIMIT, 3);
      run(0, acquire(0, line_address, 1, 64'h100));
      for (int i = 1; i <= 3; i++) begin
        t = acquire(i, line_address, 1, 64'(i));
        send(0, t);
        send(0, swap(8, line_address, 1, 0));
        drain();
        expect_status(t, 1, "hand-off under the limit");
      end
      t = acquire(4, line_address, 1, 64'h4);
      run(0, t);
      expect_status(t, 2, "hand-off limit reached");
      run(0, swap(8, line_address, 1, 0));
      run(0, acquire(5, line_address, 1, 64'h5));
      t = acquire(6, line_address, 1, 64'h6);
      send(0, t);
      run(0, swap(8, line_address, 1, 0));
      wait_done(t);
      expect_status(t, 1, "count cleared by a free release");
      run(0, swap(8, line_address, 1, 0));

      note("locks: hand-off limit for each bit of the setting");
      foreach (limits[k]) begin
        configure(REG_HANDOFF_LIMIT, limits[k]);
        run(0, acquire(0, line_address, 1, 64'h100));
        for (int i = 0; i < limits[k]; i++) begin
          send(0, acquire((i % 2) ? 0 : 1, line_address, 1, 64'(i + 1)));
          send(0, swap(9, line_address, 1, 0));
        end
        drain();
        t = acquire(2, line_address, 1, 64'h2);
        run(0, t);
        expect_status(t, 2, $sformatf("hand-off limit %0d reached", limits[k]));
        run(0, swap(9, line_address, 1, 0));
      end

      note("locks: hand-off count saturates at 127");
      configure(REG_HANDOFF_LIMIT, 0);
      run(0, acquire(0, line_address, 1, 64'h200));
      for (int i = 0; i < 132; i++) begin
        int host = (i % 2) ? 0 : 1;
        send(0, acquire(host, line_address, 1, {$urandom, $urandom} | 64'h1));
        send(0, swap(9, line_address, 1, 0));
        if (i % 16 == 15) drain();
      end
      drain();
      configure(REG_HANDOFF_LIMIT, 127);
      t = acquire(2, line_address, 1, 64'h2);
      run(0, t);
      expect_status(t, 2, "limit 127 after more than 127 hand-offs");
      configure(REG_HANDOFF_LIMIT, 0);
      t = acquire(2, line_address, 1, 64'h2);
      send(0, t);
      run(0, swap(9, line_address, 1, 0));
      wait_done(t);
      expect_status(t, 1, "no limit");
      run(0, swap(9, line_address, 1, 0));
    end

    note("locks: interleaved lines sharing a lock-table row");
    for (int round = 0; round < 4; round++) begin
      bit [15:0] even = place(6, 2 * (round + 20), round, 0);
      bit [15:0] odd = place(6, 2 * (round + 20) + 1, 3 - round, 0);
      amu_txn burst [$];
      burst = '{acquire(1, even, 1, 64'h1), acquire(2, odd, 1, 64'h2), acquire(3, even, 1, 64'h3),
                acquire(4, odd, 1, 64'h4), fetch_add(5, even, 1, 1), swap(6, odd, 1, 0),
                swap(7, even, 1, 0), acquire(8, odd, 1, 64'h8), acquire(9, even, 1, 64'h9),
                swap(10, odd, 1, 0), cas(11, even, 1, 64'h3, 0), swap(12, odd, 1, 0),
                swap(12, even, 1, 0), acquire(13, odd, 1, 64'hD), acquire(14, even, 1, 64'hE),
                swap(15, odd, 1, 0), swap(15, even, 1, 0)};
      foreach (burst[i]) send(0, burst[i]);
      drain();
      expect_status(burst[2], 1, "even line waiter");
      expect_status(burst[3], 1, "odd line waiter");
    end

    // Replay the pipeline model's counterexample: a lock-table row read at the edge where the
    // other line of the row is written, in both line orders, back to back and with a bubble.
    note("locks: row read at the other line's write edge");
    for (int variant = 0; variant < 4; variant++) begin
      bit [15:0] first = place(5, 60 + (variant % 2 == 0 ? 1 : 0), 0, 0);
      bit [15:0] second = place(5, 60 + (variant % 2 == 0 ? 0 : 1), 0, 0);
      amu_txn win, refused, other, waiter, release_lock, release_first, release_waiter;
      win = acquire(0, first, 0, 64'h1);
      refused = acquire(0, first, 0, 64'h1);
      other = acquire(0, second, 0, 64'h1);
      send(0, win);
      if (variant >= 2) tick(2);
      send(0, refused);
      send(0, other);
      drain();
      expect_spacing(win, refused, (variant >= 2) ? 2 : 1, "row counterexample");
      expect_spacing(refused, other, 1, "row counterexample");
      expect_status(win, 0, "row counterexample, first acquire");
      expect_value(win, 0, "row counterexample, first acquire");
      expect_status(refused, 0, "row counterexample, owner's second acquire");
      expect_value(refused, 1, "row counterexample, owner's second acquire");
      expect_status(other, 0, "row counterexample, acquire of the other line");
      expect_value(other, 0, "row counterexample, acquire of the other line");
      waiter = acquire(4, second, 0, 64'h4);
      send(0, waiter);
      tick(20);
      expect_waiting(waiter, "row counterexample, waiter on the other line");
      release_lock = swap(0, second, 0, 0);
      run(0, release_lock);
      wait_done(waiter);
      expect_status(release_lock, 0, "row counterexample, release");
      expect_value(release_lock, 1, "row counterexample, release");
      expect_status(waiter, 1, "row counterexample, hand-off");
      release_first = swap(0, first, 0, 0);
      release_waiter = swap(4, second, 0, 0);
      run(0, release_first);
      run(0, release_waiter);
      expect_value(release_waiter, 4, "row counterexample, value after hand-off");
    end

    // Odd hosts swap in almost every bit and even hosts few, so a bit of a younger waiter's value that
    // leaks into a hand-off shows in the lock word
    note("locks: age order with reused entries in every bank");
    configure(REG_PARK_TIMEOUT, 2000);
    for (int b = 0; b < 8; b++) begin
      bit [15:0] line_address = place(b, 180, 3, 0);
      amu_txn parked [$];
      run(0, acquire(0, line_address, 1, 64'hF));
      for (int h = 1; h <= WAIT_ENTRIES; h++) begin
        t = acquire(h, line_address, 1, (h % 2) ? ~64'(h) : 64'(h));
        parked.push_back(t);
        send(0, t);
      end
      for (int i = 0; i < 5; i++) send(0, swap(15, line_address, 1, 0));
      while (!queues_empty()) tick();
      tick(20);

      // Host 5 owns the line now, so host 13 takes its place
      for (int h = 1; h <= 5; h++) begin
        t = acquire((h == 5) ? 13 : h, line_address, 1, (h % 2) ? ~64'(h + 32) : 64'(h + 32));
        parked.push_back(t);
        send(0, t);
      end
      for (int i = 0; i <= WAIT_ENTRIES; i++) send(0, swap(15, line_address, 1, 0));
      drain();
      foreach (parked[i]) expect_status(parked[i], 1, "hand-off in age order");
    end
    configure(REG_PARK_TIMEOUT, 300);

    note("locks: back-to-back releases with two waiters");
    for (int gap = 0; gap < 3; gap++) begin
      bit [15:0] line_address = place(7, 60 + gap, 0, 0);
      run(0, acquire(1, line_address, 1, 64'h1));
      b_wait = acquire(2, line_address, 1, 64'h2);
      c_wait = acquire(3, line_address, 1, 64'h3);
      send(0, b_wait);
      send(0, c_wait);
      tick(12);
      send(0, swap(4, line_address, 1, 0));
      tick(gap);
      send(0, swap(5, line_address, 1, 0));
      tick(gap);
      send(0, swap(6, line_address, 1, 0));
      drain();
      expect_status(b_wait, 1, "first of two waiters");
      expect_status(c_wait, 1, "second of two waiters");
    end

    note("locks: random lock traffic on one port");
    configure(REG_PARK_TIMEOUT, 300);
    for (int i = 0; i < 600; i++) begin
      amu_txn r = random_request(0, 0, 0);
      send(0, r);
      if (i % 50 == 49) tick(30);
    end
    drain();
    configure(REG_PARK_TIMEOUT, 32'h100);
    check_counters("after lock tests");
    note($sformatf("locks: %0d parks, %0d hand-offs, %0d time-outs, %0d refused", model.park_count,
                   model.handoff_count, model.timeout_count, model.refused_count));
  endtask

  // Revision 2: an acquire from the owner on its held lock word fails as an ordinary CAS, with status 0
  // and the lock word's value, and PARKS_REFUSED does not count it. Every other refusal keeps status 2.
  // The owners here differ from the owner field that the lock table still holds when they acquire (0
  // after a release, or the previous owner after a hand-off), so a decision that takes the owner from
  // the table's read row instead of the forwarded entry shows one and two cycles after a lock write.

  // Read PARKS_REFUSED once every earlier response is counted
  task automatic read_refused(output int count);
    bit [31:0] data;
    tick(8);
    ahb_read(REG_PARKS_REFUSED, data);
    count = data;
  endtask

  task automatic expect_refused(int start_refused, int added, string what);
    int after;
    read_refused(after);
    if (after != start_refused + added)
      fail($sformatf("%s: PARKS_REFUSED went from %0d to %0d, expected %0d more", what, start_refused, after,
                     added));
  endtask

  // Send on port 0 so that each request reaches its bank gap cycles after the one before
  task automatic send_spaced(amu_txn list [$], int gap);
    foreach (list[i]) begin
      if (i > 0) tick(gap);
      send(0, list[i]);
    end
  endtask

  task automatic test_owner();
    amu_txn t, take, again, waiter, unlock, old_again, new_again;
    string reasons [3] = '{"parking disabled", "hand-off limit", "parking"};
    int start_refused;
    int gaps [9] = '{1, 2, 3, 12, 40, 1, 1, 1, 2};
    int together = 0;
    string spacing = "";

    // The owner's second acquire comes 1, 2, 3, 12 or 40 cycles after its first, then back to back
    // behind an acquire of the other line of the lock-table row, so that the two-older source holds the
    // row from before the take, and with that acquire between the two, so that the one-older source
    // holds the row with the take merged in. The last two shapes repeat gaps 1 and 2 with the other
    // size, because a table read at the write edge gives a random owner in a two-state simulation.
    // Gap 1 and the shape behind the other line's acquire are the pipeline model's counterexamples
    // with FORWARD_OWNER false.
    note("owner: a host other than 0 takes a cleared line and acquires it again");
    configure(REG_PARK_TIMEOUT, 2000);
    for (int b = 0; b < 8; b++)
      for (int shape = 0; shape < 9; shape++) begin
        int gap = gaps[shape];
        bit [1:0] size = (b + shape) % 2;
        bit [15:0] line_address = place(b, 20 + 2 * shape, (b + shape) % 4, size[0] ? 0 : b % 2);
        bit [15:0] partner_address = place(b, 21 + 2 * shape, (b + shape + 1) % 4, 0);
        int host = 1 + (3 * b + shape) % 15;
        int partner_host = 1 + (3 * b + shape + 7) % 15;
        bit [63:0] value = 64'h0123_4567_0000_0100 + 64'(16 * b + shape);
        bit [63:0] lock_value = size[0] ? value : {32'd0, value[31:0]};
        string what = (shape == 5 || shape == 6) ?
                      $sformatf("bank %0d host %0d, %s an acquire of the row's other line", b, host,
                                (shape == 5) ? "behind" : "around") :
                      $sformatf("bank %0d host %0d, %0d cycles after its acquire", b, host, gap);
        amu_txn partner;

        // A release with no waiter leaves the entry cleared, owner 0
        run(0, acquire(0, line_address, size, 64'h1));
        run(0, swap(0, line_address, size, 0));
        read_refused(start_refused);
        take = acquire(host, line_address, size, value);
        again = acquire(host, line_address, size, value + 1);
        partner = acquire(partner_host, partner_address, 1, 64'h5A);
        case (shape)
          5: send_spaced('{partner, take, again}, 1);
          6: send_spaced('{take, partner, again}, 1);
          default: send_spaced('{take, again}, gap);
        endcase
        drain();
        case (shape)
          5: begin
            expect_spacing(partner, take, 1, what);
            expect_spacing(take, again, 1, what);
          end
          6: begin
            expect_spacing(take, partner, 1, what);
            expect_spacing(partner, again, 1, what);
          end
          default: expect_spacing(take, again, gap, what);
        endcase
        expect_status(take, 0, {"acquire of a cleared line, ", what});
        expect_value(take, 0, {"acquire of a cleared line, ", what});
        expect_status(again, 0, {"owner acquires again, ", what});
        expect_value(again, lock_value, {"owner acquires again, ", what});
        expect_refused(start_refused, 0, {"owner acquires again, ", what});
        t = swap(host, line_address, size, 0);
        run(0, t);
        expect_value(t, lock_value, {"owner's release after its failed acquire, ", what});
        if (shape == 5 || shape == 6) begin
          expect_status(partner, 0, {"acquire of the row's other line, ", what});
          run(0, swap(partner_host, partner_address, 1, 0));
        end
      end

    // The old owner releases and acquires again at once while the new owner acquires too. The old owner
    // is refused when parking is disabled or the hand-off limit is reached, and parks otherwise.
    note("owner: the new and the old owner acquire one and two cycles after a hand-off");
    for (int b = 0; b < 8; b++)
      for (int variant = 0; variant < 6; variant++) begin
        int reason = variant / 2;
        bit old_first = variant % 2;
        bit [15:0] line_address = place(b, 40 + variant, variant % 4, 0);
        int old_host = 1 + (b + variant) % 7;
        int new_host = 8 + (b + 2 * variant) % 8;
        string what = $sformatf("bank %0d, %s, %s first", b, reasons[reason],
                                old_first ? "old owner" : "new owner");
        configure(REG_HANDOFF_LIMIT, (reason == 1) ? 1 : 0);
        run(0, acquire(old_host, line_address, 1, 64'hA0 + 64'(old_host)));
        waiter = acquire(new_host, line_address, 1, 64'hB0 + 64'(new_host));
        send(0, waiter);
        tick(20);
        expect_waiting(waiter, {"waiter before the hand-off, ", what});
        if (reason == 0) configure(REG_PARK_TIMEOUT, 0);
        read_refused(start_refused);
        unlock = swap(old_host, line_address, 1, 0);
        old_again = acquire(old_host, line_address, 1, 64'hC0 + 64'(old_host));
        new_again = acquire(new_host, line_address, 1, 64'hD0 + 64'(new_host));
        if (old_first) send_spaced('{unlock, old_again, new_again}, 1);
        else send_spaced('{unlock, new_again, old_again}, 1);
        if (reason == 2) begin
          wait_done(new_again);
          tick(20);
          expect_waiting(old_again, {"old owner after the hand-off, ", what});
          t = swap(new_host, line_address, 1, 0);
          run(0, t);
          wait_done(old_again);
          expect_status(old_again, 1, {"old owner handed the line back, ", what});
          run(0, swap(old_host, line_address, 1, 0));
        end
        else begin
          drain();
          expect_status(old_again, 2, {"old owner after the hand-off, ", what});
          expect_value(old_again, 64'hB0 + 64'(new_host), {"old owner after the hand-off, ", what});
          run(0, swap(new_host, line_address, 1, 0));
        end
        expect_spacing(unlock, old_first ? old_again : new_again, 1, what);
        expect_spacing(old_first ? old_again : new_again, old_first ? new_again : old_again, 1, what);
        expect_status(unlock, 0, {"release with a waiter, ", what});
        expect_value(unlock, 64'hA0 + 64'(old_host), {"release with a waiter, ", what});
        expect_status(waiter, 1, {"hand-off, ", what});
        expect_status(new_again, 0, {"new owner acquires again, ", what});
        expect_value(new_again, 64'hB0 + 64'(new_host), {"new owner acquires again, ", what});
        expect_refused(start_refused, (reason == 2) ? 0 : 1, what);
        if (reason == 0) configure(REG_PARK_TIMEOUT, 2000);
      end
    configure(REG_HANDOFF_LIMIT, 0);

    // Sweep the owner's acquire across its waiter's deadline, so that some execute in the time-out's
    // cycle. After the time-out the owner still owns the line and the timed-out host is refused.
    note("owner: the owner acquires again around its waiter's time-out");
    configure(REG_PARK_TIMEOUT, 40);
    for (int d = -3; d <= 3; d++) begin
      bit [15:0] line_address = place(0, 60 + d + 3, 3, 0);
      string what = $sformatf("owner's acquire %0d cycles from the deadline", d);
      amu_txn refused;
      run(0, acquire(7, line_address, 1, 64'h77));
      waiter = acquire(9, line_address, 1, 64'h99);
      send(0, waiter);
      while (!waiter.is_accepted) tick();
      read_refused(start_refused);
      while (cycle + 1 < waiter.accepted + 40 + d) tick();
      again = acquire(7, line_address, 1, 64'h78);
      send(0, again);
      drain();
      expect_status(waiter, 3, {"waiter time-out, ", what});
      expect_value(waiter, 64'h77, {"waiter time-out, ", what});
      expect_status(again, 0, what);
      expect_value(again, 64'h77, what);
      if (again.presented == waiter.presented + 1) together++;
      spacing = {spacing, $sformatf(" %0d", again.presented - waiter.presented)};
      configure(REG_PARK_TIMEOUT, 0);
      again = acquire(7, line_address, 1, 64'h79);
      refused = acquire(9, line_address, 1, 64'h9A);
      send_spaced('{again, refused}, 1);
      drain();
      expect_status(again, 0, {"owner after the time-out, ", what});
      expect_value(again, 64'h77, {"owner after the time-out, ", what});
      expect_status(refused, 2, {"timed-out host with parking disabled, ", what});
      expect_value(refused, 64'h77, {"timed-out host with parking disabled, ", what});
      expect_refused(start_refused, 1, what);
      configure(REG_PARK_TIMEOUT, 40);
      run(0, swap(7, line_address, 1, 0));
    end
    note($sformatf("owner: time-out directly before the owner's response in %0d cases, cycles between them:%s",
                   together, spacing));
    if (together == 0) fail("no owner's acquire beside its waiter's time-out");

    note("owner: other hosts refused for each reason, beside the owner's acquire");
    configure(REG_PARK_TIMEOUT, 300);
    begin
      bit [15:0] first_line = place(0, 70, 0, 0);
      bit [15:0] second_line = place(0, 71, 2, 1);
      amu_txn parked [$];
      amu_txn refused, second_again;
      run(0, acquire(1, first_line, 1, 64'h1A));
      run(0, acquire(2, second_line, 0, 32'h2B));
      for (int h = 3; h < 3 + WAIT_ENTRIES; h++) begin
        t = (h % 2) ? acquire(h, first_line, 1, 64'(h)) : acquire(h, second_line, 0, 32'(h));
        parked.push_back(t);
        send(0, t);
      end
      tick(20);
      foreach (parked[i]) expect_waiting(parked[i], "waiter in a full buffer");
      read_refused(start_refused);
      refused = acquire(15, first_line, 1, 64'hF);
      again = acquire(1, first_line, 1, 64'h1C);
      second_again = acquire(2, second_line, 0, 32'h2C);
      send_spaced('{refused, again, second_again}, 1);
      wait_done(refused);
      wait_done(again);
      wait_done(second_again);
      expect_status(refused, 2, "no free entry");
      expect_value(refused, 64'h1A, "no free entry");
      expect_status(again, 0, "owner with the buffer full");
      expect_value(again, 64'h1A, "owner with the buffer full");
      expect_status(second_again, 0, "32-bit owner with the buffer full");
      expect_value(second_again, 32'h2B, "32-bit owner with the buffer full");
      expect_refused(start_refused, 1, "no free entry");
      drain();
      foreach (parked[i]) expect_status(parked[i], 3, "waiter in a full buffer");
      run(0, swap(1, first_line, 1, 0));
      run(0, swap(2, second_line, 0, 0));
    end
    begin
      bit [15:0] line_address = place(0, 72, 1, 0);
      amu_txn refused;
      configure(REG_PARK_TIMEOUT, 0);
      run(0, acquire(3, line_address, 1, 64'h3A));
      read_refused(start_refused);
      refused = acquire(4, line_address, 1, 64'h4);
      again = acquire(3, line_address, 1, 64'h3B);
      send_spaced('{refused, again}, 1);
      drain();
      expect_status(refused, 2, "parking disabled");
      expect_value(refused, 64'h3A, "parking disabled");
      expect_status(again, 0, "owner with parking disabled");
      expect_value(again, 64'h3A, "owner with parking disabled");
      expect_refused(start_refused, 1, "parking disabled");
      configure(REG_PARK_TIMEOUT, 300);
      run(0, swap(3, line_address, 1, 0));
    end
    begin
      bit [15:0] line_address = place(0, 73, 2, 0);
      amu_txn refused, first_owner, second_owner;
      configure(REG_HANDOFF_LIMIT, 2);
      run(0, acquire(5, line_address, 1, 64'h5));
      for (int h = 6; h <= 7; h++) begin
        t = acquire(h, line_address, 1, 64'(h));
        send(0, t);
        send(0, swap(h - 1, line_address, 1, 0));
        drain();
        expect_status(t, 1, "hand-off under the limit");
      end
      read_refused(start_refused);
      refused = acquire(8, line_address, 1, 64'h8);
      again = acquire(7, line_address, 1, 64'h17);
      first_owner = acquire(5, line_address, 1, 64'h15);
      second_owner = acquire(6, line_address, 1, 64'h16);
      send_spaced('{refused, again, first_owner, second_owner}, 1);
      drain();
      expect_status(refused, 2, "hand-off limit reached");
      expect_value(refused, 64'h7, "hand-off limit reached");
      expect_status(again, 0, "owner at the hand-off limit");
      expect_value(again, 64'h7, "owner at the hand-off limit");
      expect_status(first_owner, 2, "first owner at the hand-off limit");
      expect_status(second_owner, 2, "second owner at the hand-off limit");
      expect_refused(start_refused, 3, "hand-off limit reached");
      configure(REG_HANDOFF_LIMIT, 0);
      run(0, swap(7, line_address, 1, 0));
    end
    begin
      bit [15:0] line_address = place(0, 74, 3, 0);
      amu_txn refused;
      run(0, acquire(9, line_address, 1, 64'h9));
      waiter = acquire(10, line_address, 1, 64'hA);
      send(0, waiter);
      tick(20);
      expect_waiting(waiter, "first CAS of a host");
      read_refused(start_refused);
      refused = acquire(10, line_address, 1, 64'hB);
      again = acquire(9, line_address, 1, 64'h19);
      send_spaced('{refused, again}, 1);
      wait_done(refused);
      wait_done(again);
      expect_status(refused, 2, "host with a CAS parked on the line");
      expect_value(refused, 64'h9, "host with a CAS parked on the line");
      expect_status(again, 0, "owner beside a parked CAS");
      expect_value(again, 64'h9, "owner beside a parked CAS");
      expect_refused(start_refused, 1, "host with a CAS parked on the line");
      run(0, swap(9, line_address, 1, 0));
      wait_done(waiter);
      expect_status(waiter, 1, "hand-off after the refusal");
      run(0, swap(10, line_address, 1, 0));
    end

    note("owner: revision 2 identification");
    ahb_check(REG_ID, ID_VALUE, "revision 2 ID");
    configure(REG_PARK_TIMEOUT, 32'h100);
    check_counters("after owner tests");
    note($sformatf("owner: %0d owner's failed acquires, %0d parks, %0d hand-offs, %0d time-outs, %0d refused",
                   model.owner_fail_count, model.park_count, model.handoff_count, model.timeout_count,
                   model.refused_count));
  endtask

  // Park one CAS behind a holder
  task automatic hold_and_park(int bank, int line, output amu_txn waiter, input int host = 2);
    bit [15:0] line_address = place(bank, line, 0, 0);
    run(0, acquire(1, line_address, 1, 64'h1F));
    waiter = acquire(host, line_address, 1, 64'(host));
    send(0, waiter);
    while (!waiter.is_accepted) tick();
  endtask

  task automatic test_timeouts();
    amu_txn t, waiter, second;
    int timeout = 40;
    int hand_offs = 0, time_outs = 0;
    longint previous = 0;
    string spacing;
    note("timeouts: time-out value and timing");
    configure(REG_PARK_TIMEOUT, timeout);
    hold_and_park(3, 5, waiter);
    t = swap(6, place(3, 5, 0, 0), 1, 64'h6C);
    tick(10);
    run(0, t);
    wait_done(waiter);
    expect_status(waiter, 3, "time-out");
    expect_value(waiter, 64'h6C, "time-out value");
    if (waiter.presented < waiter.accepted + PARK_EDGES + timeout ||
        waiter.presented > waiter.accepted + PARK_EDGES + timeout + WAIT_ENTRIES)
      fail($sformatf("time-out presented %0d cycles after the request, expected %0d to %0d",
                     waiter.presented - waiter.accepted, PARK_EDGES + timeout,
                     PARK_EDGES + timeout + WAIT_ENTRIES));
    note($sformatf("timeouts: time-out presented %0d cycles after the request",
                   waiter.presented - waiter.accepted));
    t = acquire(2, place(3, 5, 0, 0), 1, 64'h2);
    send(0, t);
    tick(20);
    expect_waiting(t, "timed-out host parks again");
    run(0, swap(1, place(3, 5, 0, 0), 1, 0));
    wait_done(t);
    expect_status(t, 1, "timed-out host parks again");
    run(0, swap(1, place(3, 5, 0, 0), 1, 0));

    note("timeouts: time-out length for each bit of the setting");
    begin
      int lengths [13] = '{1, 2, 3, 4, 8, 16, 32, 64, 128, 256, 512, 1024, 1365};
      longint path = -1;
      foreach (lengths[i]) begin
        configure(REG_PARK_TIMEOUT, lengths[i]);
        hold_and_park(i % 8, 130 + i, waiter, 4 + i);
        wait_done(waiter, lengths[i] + 200);
        expect_status(waiter, 3, "time-out");
        if (path < 0) path = waiter.presented - waiter.accepted - lengths[i];
        else if (waiter.presented - waiter.accepted - lengths[i] != path)
          fail($sformatf("time-out %0d presented %0d cycles after its request, others %0d plus the time-out",
                         lengths[i], waiter.presented - waiter.accepted, path));
        run(0, swap(1, place(i % 8, 130 + i, 0, 0), 1, 0));
      end
      note($sformatf("timeouts: time-out presented the setting plus %0d cycles after the request", path));
    end
    configure(REG_PARK_TIMEOUT, timeout);

    note("timeouts: release swept across the deadline");
    for (int d = -8; d <= WAIT_ENTRIES + 4; d++) begin
      longint release_at;
      amu_txn unlock;
      hold_and_park(4, 50 + (d + 8) % 16, waiter);
      release_at = waiter.accepted + timeout + d;
      while (cycle + 1 < release_at) tick();
      unlock = swap(7, place(4, 50 + (d + 8) % 16, 0, 0), 1, 0);
      send(0, unlock);
      drain();
      if (waiter.status == 1) begin
        hand_offs++;
        if (unlock.accepted + PARK_EDGES > waiter.accepted + PARK_EDGES + timeout + WAIT_ENTRIES)
          fail($sformatf("release %0d cycles after the deadline still handed off", d));
        run(0, swap(7, place(4, 50 + (d + 8) % 16, 0, 0), 1, 0));
      end
      else begin
        time_outs++;
        if (unlock.presented + 1 < waiter.accepted + PARK_EDGES + timeout)
          fail($sformatf("waiter timed out before its deadline (offset %0d)", d));
      end
    end
    note($sformatf("timeouts: sweep gave %0d hand-offs and %0d time-outs", hand_offs, time_outs));
    if (hand_offs == 0 || time_outs == 0) fail("sweep did not see both outcomes");

    note("timeouts: release against the second waiter's deadline");
    for (int d = -4; d <= 6; d++) begin
      bit [15:0] line_address = place(5, 80 + d + 4, 1, 0);
      amu_txn unlock;
      run(0, acquire(1, line_address, 1, 64'h1));
      configure(REG_PARK_TIMEOUT, 200);
      waiter = acquire(2, line_address, 1, 64'h2);
      send(0, waiter);
      tick(3);
      configure(REG_PARK_TIMEOUT, timeout);
      second = acquire(3, line_address, 1, 64'h3);
      send(0, second);
      while (!second.is_accepted) tick();
      while (cycle + 1 < second.accepted + timeout + d) tick();
      unlock = swap(4, line_address, 1, 0);
      send(0, unlock);
      send(0, fetch_add(5, line_address ^ 16'h8, 1, 1));
      send(0, fetch_add(5, line_address ^ 16'h10, 1, 1));
      drain();
      expect_status(waiter, 1, "oldest waiter at a deadline");
      if (second.status != 3 && second.status != 1)
        fail($sformatf("second waiter status %0d", second.status));
      if (second.status == 1) run(0, swap(4, line_address, 1, 0));
      run(0, swap(4, line_address, 1, 0));
    end

    note("timeouts: two deadlines in one cycle");
    hand_offs = 0;
    spacing = "";
    for (int d = 0; d < 10; d++) begin
      bit [15:0] line_address = place(6, 90 + d, 2, 0);
      configure(REG_PARK_TIMEOUT, timeout + 1);
      run(0, acquire(1, line_address, 1, 64'h1));
      waiter = acquire(2, line_address, 1, 64'h2);
      second = acquire(5, line_address, 1, 64'h3);
      fork
        begin
          tick(d);
          ahb_write(REG_PARK_TIMEOUT, timeout);
        end
        begin
          send(0, waiter);
          tick();
          send(0, second);
        end
      join
      drain();
      expect_status(waiter, 3, "first of two expiring together");
      expect_status(second, 3, "second of two expiring together");
      if (second.presented == waiter.presented) fail("two time-outs presented in one cycle");
      // Only the first step from both new to both old can split the two, and then both deadlines meet.
      if (second.accepted == waiter.accepted + 1 && second.presented == waiter.presented + 1) begin
        if (waiter.presented - waiter.accepted == previous + 1 && previous > 0) hand_offs++;
        previous = (hand_offs == 0) ? waiter.presented - waiter.accepted : -100;
      end
      spacing = {spacing, $sformatf(" %0d/%0d", waiter.presented - waiter.accepted,
                                    second.presented - waiter.accepted)};
      tick(CONFIG_DELAY);
      run(0, swap(1, line_address, 1, 0));
    end
    note($sformatf("timeouts: two waiters expired together in %0d cases, cycles from the first request:%s",
                   hand_offs, spacing));
    if (hand_offs == 0) fail("no case with two deadlines in one cycle");

    note("timeouts: time-outs under continuous lock writes");
    begin
      bit [15:0] line_address = place(0, 100, 0, 0);
      bit [15:0] busy_line = place(0, 104, 1, 0);
      amu_txn parked [$];
      configure(REG_PARK_TIMEOUT, 60);
      run(0, acquire(0, line_address, 1, 64'hF0));
      for (int h = 1; h <= WAIT_ENTRIES; h++) begin
        t = acquire(h, line_address, 1, 64'(h));
        parked.push_back(t);
        send(0, t);
      end
      for (int i = 0; i < 100; i++) begin
        send(1, acquire(13, busy_line, 1, 64'h5));
        send(1, swap(13, busy_line, 1, 0));
        while (req_queue[1].size() > 1) tick();
      end
      drain();
      foreach (parked[i]) expect_status(parked[i], 3, "time-out under lock writes");
      parked.delete();
      for (int h = 1; h <= WAIT_ENTRIES; h++) begin
        t = acquire(h, line_address, 1, 64'(h));
        parked.push_back(t);
        send(0, t);
      end
      tick(30);
      foreach (parked[i]) expect_waiting(parked[i], "park after time-outs");
      for (int h = 0; h <= WAIT_ENTRIES; h++) send(0, swap(14, line_address, 1, 0));
      drain();
      foreach (parked[i]) expect_status(parked[i], 1, "hand-off after time-outs");
    end

    note("timeouts: every entry of every bank with its own time-out");
    begin
      amu_txn parked [$];
      int lengths [$];
      for (int b = 0; b < 8; b++) run(b % 4, acquire(0, place(b, 170, 2, 0), 1, 64'hAB));
      for (int i = 0; i < WAIT_ENTRIES; i++) begin
        configure(REG_PARK_TIMEOUT, 40 + 23 * (WAIT_ENTRIES - 1 - i));
        for (int b = 0; b < 8; b++) begin
          t = acquire(1 + i, place(b, 170, 2, 0), 1, 64'(i + 1));
          parked.push_back(t);
          lengths.push_back(40 + 23 * (WAIT_ENTRIES - 1 - i));
          send(b % 4, t);
        end
        tick(8);
      end
      drain();
      foreach (parked[i]) begin
        expect_status(parked[i], 3, "time-out in a full buffer");
        if (parked[i].presented > parked[i].accepted + PARK_EDGES + lengths[i] + WAIT_ENTRIES)
          fail($sformatf("bank %0d waiter %0d timed out %0d cycles after its request, time-out %0d",
                         parked[i].bank(), i / 8, parked[i].presented - parked[i].accepted, lengths[i]));
        if (parked[i].presented < parked[i].accepted + PARK_EDGES + lengths[i])
          fail($sformatf("bank %0d waiter %0d timed out early, %0d cycles after its request, time-out %0d",
                         parked[i].bank(), i / 8, parked[i].presented - parked[i].accepted, lengths[i]));
      end
      for (int b = 0; b < 8; b++) run(0, swap(0, place(b, 170, 2, 0), 1, 0));
    end

    note("timeouts: time-outs from many lines");
    configure(REG_PARK_TIMEOUT, 25);
    for (int b = 0; b < 8; b++) begin
      run(b % 4, acquire(b, place(b, 120, 3, 0), 1, 64'h9));
      for (int h = 0; h < 3; h++) send(b % 4, acquire(8 + h, place(b, 120, 3, 0), 1, 64'h1));
    end
    drain();
    for (int b = 0; b < 8; b++) run(0, swap(0, place(b, 120, 3, 0), 1, 0));

    // Defer a time-out behind another one while every other wait-buffer entry holds a long waiter,
    // so that a deferred entry that loses its own deadline shows as a late response.
    note("timeouts: deferred time-out among long waiters");
    configure(REG_PARK_TIMEOUT, 16'hFFFF);
    for (int i = 0; i < WAIT_ENTRIES; i++) begin
      run(0, acquire(0, place(7, 200 + i, 1, 0), 1, 64'h70));
      send(0, acquire(1 + i, place(7, 200 + i, 1, 0), 1, 64'(1 + i)));
    end
    tick(20);
    for (int first = 0; first < WAIT_ENTRIES - 1; first++) begin
      bit [15:0] pair_line = place(7, 200 + first, 1, 0);

      // Free two neighbouring entries
      for (int i = first; i < first + 2; i++) begin
        run(0, swap(0, place(7, 200 + i, 1, 0), 1, 0));
        run(0, swap(1 + i, place(7, 200 + i, 1, 0), 1, 0));
      end

      // Park a pair whose deadlines meet in one of the sweep's cases
      run(0, acquire(0, pair_line, 1, 64'h71));
      for (int d = 0; d < 10; d++) begin
        configure(REG_PARK_TIMEOUT, timeout + 1);
        waiter = acquire(13, pair_line, 1, 64'hD);
        second = acquire(14, pair_line, 1, 64'hE);
        fork
          begin
            tick(d);
            ahb_write(REG_PARK_TIMEOUT, timeout);
          end
          begin
            send(0, waiter);
            tick();
            send(0, second);
          end
        join
        wait_done(waiter);
        wait_done(second);
        expect_status(waiter, 3, "first of a deferred pair");
        expect_status(second, 3, "second of a deferred pair");
        if (second.presented > second.accepted + PARK_EDGES + timeout + 1 + WAIT_ENTRIES)
          fail($sformatf("deferred time-out %0d cycles after its request", second.presented - second.accepted));
        tick(CONFIG_DELAY);
      end
      run(0, swap(0, pair_line, 1, 0));

      // Put the long waiters back
      configure(REG_PARK_TIMEOUT, 16'hFFFF);
      for (int i = first; i < first + 2; i++) begin
        run(0, acquire(0, place(7, 200 + i, 1, 0), 1, 64'h70));
        send(0, acquire(1 + i, place(7, 200 + i, 1, 0), 1, 64'(1 + i)));
      end
      tick(20);
    end
    for (int i = 0; i < WAIT_ENTRIES; i++) begin
      run(0, swap(0, place(7, 200 + i, 1, 0), 1, 0));
      run(0, swap(1 + i, place(7, 200 + i, 1, 0), 1, 0));
    end

    // Defer the first entry's time-out behind a hand-off on another line, with later entries busy
    note("timeouts: time-out deferred by a hand-off");
    for (int delta = -4; delta <= 4; delta++) begin
      bit [15:0] short_line = place(7, 220, 1, 0);
      bit [15:0] handed_line = place(7, 221, 1, 0);
      bit [15:0] long_line = place(7, 222, 1, 0);
      amu_txn handed, long_waiter, release_handed;
      longint target;
      run(0, acquire(0, short_line, 1, 64'h80));
      run(0, acquire(0, handed_line, 1, 64'h81));
      run(0, acquire(0, long_line, 1, 64'h82));
      configure(REG_PARK_TIMEOUT, timeout);
      waiter = acquire(13, short_line, 1, 64'hD);
      send(0, waiter);
      while (!waiter.is_accepted) tick();
      configure(REG_PARK_TIMEOUT, 16'hFFFF);
      handed = acquire(14, handed_line, 1, 64'hE);
      long_waiter = acquire(15, long_line, 1, 64'hF);
      send(0, handed);
      send(0, long_waiter);
      target = waiter.accepted + timeout + delta;
      while (cycle < target) tick();
      release_handed = swap(0, handed_line, 1, 0);
      run(0, release_handed);
      wait_done(waiter);
      wait_done(handed);
      expect_status(waiter, 3, "time-out beside a hand-off");
      expect_status(handed, 1, "hand-off beside a time-out");
      if (waiter.presented > waiter.accepted + PARK_EDGES + timeout + WAIT_ENTRIES)
        fail($sformatf("time-out beside a hand-off %0d cycles after its request",
                       waiter.presented - waiter.accepted));
      run(0, swap(0, short_line, 1, 0));
      run(0, swap(14, handed_line, 1, 0));
      run(0, swap(0, long_line, 1, 0));
      wait_done(long_waiter);
      run(0, swap(15, long_line, 1, 0));
    end

    configure(REG_PARK_TIMEOUT, 32'h100);
    check_counters("after time-out tests");
    note($sformatf("timeouts: %0d parks, %0d hand-offs, %0d time-outs, %0d refused", model.park_count,
                   model.handoff_count, model.timeout_count, model.refused_count));
  endtask

  task automatic test_hotline();
    bit [15:0] lock_line = place(3, 70, 0, 0);
    bit [15:0] hot = place(3, 71, 2, 0);
    amu_txn parked [$];
    int per_port = 150;
    int gaps = 0;
    longint first, last;
    note("hotline: wait buffer full, four ports on one FetchAdd line");
    configure(REG_PARK_TIMEOUT, 3000);
    run(0, acquire(0, lock_line, 1, 64'h1));
    for (int h = 1; h <= WAIT_ENTRIES; h++) begin
      amu_txn t = acquire(h, lock_line, 1, ~(64'h1 << (5 * h)));
      parked.push_back(t);
      send(0, t);
    end
    tick(30);
    foreach (parked[i]) expect_waiting(parked[i], "waiter before the flood");
    record_banks = 1;
    bank_presented[3].delete();
    for (int i = 0; i < per_port; i++)
      for (int p = 0; p < 4; p++)
        send(p, fetch_add(4 * p + i % 4, hot, 1, 64'(p + 1)));
    while (!queues_empty()) tick();
    tick(40);
    record_banks = 0;
    first = bank_presented[3][20];
    last = bank_presented[3][bank_presented[3].size() - 21];
    for (int i = 21; i < bank_presented[3].size() - 20; i++)
      if (bank_presented[3][i] != bank_presented[3][i - 1] + 1) gaps++;
    note($sformatf("hotline: %0d completions at bank 3, %0d cycles between the 20th and the last 20th, %0d gaps",
                   bank_presented[3].size(), last - first, gaps));
    if (bank_presented[3].size() != 4 * per_port) fail("flood incomplete");
    if (gaps != 0) fail($sformatf("bank 3 missed %0d cycles with a full wait buffer", gaps));
    foreach (parked[i]) expect_waiting(parked[i], "waiter after the flood");
    for (int h = 0; h <= WAIT_ENTRIES; h++) send(0, swap(15, lock_line, 1, 0));
    drain();
    foreach (parked[i]) expect_status(parked[i], 1, "waiter after the flood");
    begin
      amu_txn t = fetch_add(0, hot, 1, 0);
      run(0, t);
      expect_value(t, 64'(per_port * 10), "hot word sum");
    end

    note("hotline: four ports on one word of each bank");
    for (int b = 0; b < 8; b++) begin
      amu_txn flood [4][$];
      longint longest = 0;
      longint first = 1 << 40;
      if (b == 4) configure(REG_AGING_THRESHOLD, 1);
      for (int i = 0; i < 24; i++)
        for (int p = 0; p < 4; p++) begin
          amu_txn t = fetch_add(4 * p + i % 4, place(b, 150 + b, b % 4, 0), 1, 64'(1 << p));
          flood[p].push_back(t);
          send(p, t);
        end
      drain();

      // Serve four busy ports in turn. No head waits long enough to age, and aging alone would also
      // serve them in turn.
      for (int p = 0; p < 4; p++) begin
        if (flood[p][0].presented > longest) longest = flood[p][0].presented;
        if (flood[p][0].presented < first) first = flood[p][0].presented;
      end
      longest = longest - first + 1;
      for (int p = 0; p < 4; p++)
        for (int i = 1; i < 20; i++)
          if (flood[p][i].presented - flood[p][i - 1].presented > longest)
            longest = flood[p][i].presented - flood[p][i - 1].presented;
      if (longest > 4)
        fail($sformatf("bank %0d: a port waited %0d cycles between grants with four ports busy", b, longest));
    end
    configure(REG_AGING_THRESHOLD, 8);

    note("hotline: every response port stalled");
    begin
      int accepted_before = 0;
      amu_txn stalled [$];
      ready_percent = 0;
      for (int i = 0; i < 40; i++)
        for (int p = 0; p < 4; p++) begin
          amu_txn t = fetch_add(4 * p + i % 4, place((i < 30) ? 5 : i % 8, 90 + p, i % 4, 0), 1, 64'(i));
          stalled.push_back(t);
          send(p, t);
        end
      tick(300);
      foreach (stalled[i]) if (stalled[i].is_accepted) accepted_before++;
      foreach (stalled[i])
        if (stalled[i].is_done) fail("response transferred with rsp_ready low");
      ready_percent = 100;
      drain();
      note($sformatf("hotline: %0d of %0d requests accepted while responses were stalled", accepted_before,
                     stalled.size()));
      // Bound by the bank queue, the top buffer, one response at each port and the port buffers
      if (accepted_before > BANK_OUTSTANDING + RESPONSE_BUFFER + 4 + 8 || accepted_before < BANK_OUTSTANDING + 8)
        fail($sformatf("%0d requests accepted with responses stalled, expected %0d to %0d", accepted_before,
                       BANK_OUTSTANDING + 8, BANK_OUTSTANDING + RESPONSE_BUFFER + 12));
    end

    note("hotline: each bank's response queue filled behind a stall");
    for (int b = 0; b < 8; b++) begin
      bit [15:0] lock_line = place(b, 160, 1, 0);
      amu_txn waiter;
      run(0, acquire(0, lock_line, 1, 64'h1));
      waiter = acquire(5, lock_line, 1, 64'h55);
      send(0, waiter);
      tick(12);
      ready_percent = 0;
      for (int i = 0; i < 12; i++)
        for (int p = 0; p < 4; p++) begin
          if (p == 0 && i == 6) send(0, swap(9, lock_line, 1, 0));
          send(p, fetch_add(4 * p + i % 4, place(b, 161, p, 0), 1, 64'(i)));
        end
      tick(60);
      ready_percent = 100;
      drain();
      expect_status(waiter, 1, "hand-off behind a stall");
      run(0, swap(9, lock_line, 1, 0));
    end
    configure(REG_PARK_TIMEOUT, 32'h100);
  endtask

  task automatic test_ahb();
    bit [31:0] data;
    bit [11:0] rw_address [5] = '{REG_CONTROL, REG_HOST_ENABLE, REG_AGING_THRESHOLD, REG_PARK_TIMEOUT,
                                  REG_HANDOFF_LIMIT};
    bit [31:0] rw_mask [5] = '{32'h1, 32'hFFFF, 32'hFF, 32'hFFFF, 32'h7F};
    note("ahb: reset values");
    for (int a = 0; a < 'h48; a += 4) ahb_check(12'(a), 32'(model.register_value(12'(a)) < 0 ? 0 :
                                                     model.register_value(12'(a))), "reset value");
    ahb_check(12'h001, ID_VALUE, "address bits 1:0 ignored");
    ahb_check(12'h00B, 32'hFFFF, "address bits 1:0 ignored");
    ahb_check(12'hFFC, 0, "unlisted address");
    ahb_check(12'h800, 0, "unlisted address");

    note("ahb: read and write");
    foreach (rw_address[i]) begin
      bit [31:0] old = model.register_value(rw_address[i]);
      ahb_write(rw_address[i], 32'hFFFF_FFFF);
      ahb_check(rw_address[i], rw_mask[i], "all ones");
      ahb_write(rw_address[i], 32'h5A5A_5A5A);
      ahb_check(rw_address[i], 32'h5A5A_5A5A & rw_mask[i], "pattern");
      ahb_write(rw_address[i] | 12'h2, 32'hA5A5_A5A4, 3'd0);
      ahb_check(rw_address[i], 32'hA5A5_A5A4 & rw_mask[i], "byte size and address bits ignored");
      ahb_write(rw_address[i], 0);
      ahb_check(rw_address[i], 0, "zero");
      ahb_write(rw_address[i], old);
      ahb_check(rw_address[i], old, "restored");
    end
    for (int a = 'h18; a < 'h20; a += 4) begin
      ahb_write(12'(a), 32'hFFFF_FFFF);
      ahb_check(12'(a), 0, "unlisted address written");
    end
    ahb_write(12'h7F0, 32'hFFFF_FFFF);
    ahb_write(REG_ID, 32'h0);
    ahb_check(REG_ID, ID_VALUE, "ID written");
    for (int a = 'h20; a < 'h40; a += 4) ahb_write(12'(a), 32'h1234_5678);
    check_counters("counters written");
    for (int a = 0; a < 'h18; a += 4)
      ahb_check(12'(a), 32'(model.register_value(12'(a))), "after unlisted writes");

    note("ahb: counters after known traffic");
    configure(REG_PARK_TIMEOUT, 500);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i <= p; i++) send(p, fetch_add(4 * p, place(p, 9, 0, 0), 1, 1));
    end
    run(0, acquire(0, place(4, 9, 0, 0), 1, 64'h7));
    run(0, acquire(0, place(4, 9, 0, 0), 1, 64'h8));
    begin
      amu_txn w = acquire(1, place(4, 9, 0, 0), 1, 64'h9);
      send(0, w);
      run(0, swap(2, place(4, 9, 0, 0), 1, 0));
      wait_done(w);
    end
    configure(REG_PARK_TIMEOUT, 30);
    // The owner's second acquire above is an ordinary failed CAS and not counted, while a host that
    // already has a CAS parked on the line is refused and counted
    send(0, acquire(3, place(4, 9, 0, 0), 1, 64'hA));
    send(0, acquire(3, place(4, 9, 0, 0), 1, 64'hB));
    send(0, make(3'd6, 1, 4'd5, place(4, 9, 0, 0), 0));
    send(0, make(OP_SWAP, 1, 4'd5, place(4, 9, 0, 0) | 16'h2, 0));
    drain();
    tick(8);
    check_counters("known traffic");
    ahb_check(REG_HANDOFFS, 1, "hand-offs");
    ahb_check(REG_PARKS_REFUSED, 1, "parks refused");
    ahb_check(REG_PARK_TIMEOUTS, 1, "time-outs");
    ahb_check(REG_ERRORS, 2, "errors");
    ahb_check(REG_REQUESTS_PORT0 + 12'hC, 4, "port 3 requests");

    note("ahb: counter clear");
    ahb_write(REG_CONTROL, 32'h3);
    counter_clear_edge = ahb_end_edge;
    ahb_check(REG_CONTROL, 32'h1, "clear bit reads 0");
    tick(8);
    for (int a = 'h20; a < 'h40; a += 4) ahb_check(12'(a), 0, "counter after clear");

    note("ahb: enables written under a request every cycle");
    for (int round = 0; round < 8; round++) begin
      bit [11:0] address = (round % 2) ? REG_CONTROL : REG_HOST_ENABLE;
      bit [31:0] off_value = (round % 2) ? 32'h0 : 32'hFFFF & ~(32'h1 << (round + 1));
      bit [31:0] on_value = (round % 2) ? 32'h1 : 32'hFFFF;
      fork
        begin
          tick(4 + round);
          ahb_write(address, off_value);
          tick(6 + round);
          ahb_write(address, on_value);
        end
        begin
          for (int i = 0; i < 40; i++) begin
            send(round % 4, fetch_add(round + 1, place(i % 8, 3, round % 4, 0), 1, 1));
            tick();
          end
        end
      join
      drain();
    end

    note("ahb: configuration written in mid-traffic");
    for (int round = 0; round < 12; round++) begin
      longint stop = cycle + 150;
      int step = 0;
      while (cycle < stop) begin
        for (int p = 0; p < 4; p++)
          while (req_queue[p].size() < 2) send(p, random_request(p, 0, 3));
        step++;
        if (step % 17 == 5) begin
          case ($urandom % 5)
            0: ahb_write(REG_CONTROL, $urandom % 4 == 0 ? 0 : 1);
            1: ahb_write(REG_HOST_ENABLE, $urandom);
            2: ahb_write(REG_PARK_TIMEOUT, ($urandom % 3 == 0) ? 0 : 20 + $urandom % 60);
            3: ahb_write(REG_HANDOFF_LIMIT, $urandom % 4);
            default: ahb_write(REG_AGING_THRESHOLD, $urandom % 16);
          endcase
        end
        else if (step % 23 == 11) check_counters("counters in traffic");
        else tick();
      end
      ahb_write(REG_CONTROL, 1);
      ahb_write(REG_HOST_ENABLE, 32'hFFFF);
    end
    drain();
    tick(8);
    check_counters("after configuration changes");
    ahb_write(REG_CONTROL, 32'h3);
    counter_clear_edge = ahb_end_edge;
    for (int i = 0; i < 40; i++) send(i % 4, random_request(i % 4, 0, 10));
    drain();
    tick(8);
    check_counters("after a second clear");
  endtask

  // AHB read of ID with reset falling lead cycles before its address phase, or after it if lead < 1
  task automatic ahb_around_reset(int lead);
    bit error_seen;
    longint data_cycle;
    if (lead > 0) begin
      assert_reset();
      tick(lead);
      ahb_transfer(0, REG_ID, 0);
    end
    else begin
      ahb_req_address = REG_ID;
      ahb_req_write = 0;
      ahb_req_size = 2;
      ahb_done = 0;
      ahb_go = 1;
      tick(-lead);
      assert_reset();
      while (!ahb_done) tick();
    end
    error_seen = ahb_error_final;
    data_cycle = ahb_address_cycle + 1;
    if (ahb_error_cycles > 1 || (ahb_error_cycles == 1) != ahb_error_final)
      fail($sformatf("malformed AHB response, reset lead %0d: %0d error cycles, final hresp %0d",
                     lead, ahb_error_cycles, ahb_error_final));
    else if (surely_in_reset(data_cycle) && !error_seen)
      fail($sformatf("AHB transfer with its data phase in reset got OKAY (lead %0d)", lead));
    else if (!maybe_in_reset(data_cycle) && error_seen)
      fail($sformatf("AHB transfer before reset got ERROR (lead %0d)", lead));
    else if (!error_seen && ahb_read_data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h around reset", ahb_read_data));
    while (cycle < reset_fall + RESET_CYCLES - 1) tick();
    release_reset();
    tick(8);
  endtask

  task automatic test_reset();
    amu_txn t, lock_read, word_read;
    bit [31:0] data;
    note("reset: scan shift, then reset of minimum length");
    assert_reset();
    shifting = 1;
    scan_en = 1;
    for (int i = 0; i < 300; i++) begin
      scan_in = $urandom;
      tick();
    end
    scan_en = 0;
    scan_in = 0;
    tick(3);
    shifting = 0;
    tick(RESET_CYCLES);
    release_reset();
    tick(8);
    for (int b = 0; b < 8; b++) begin
      for (int line = 0; line < 256; line += 37) begin
        t = acquire(b, place(b, line, line % 4, 0), 1, 64'h1);
        send(b % 4, t);
      end
    end
    drain();
    for (int b = 0; b < 8; b++)
      for (int line = 0; line < 256; line += 37)
        send(b % 4, swap(b, place(b, line, line % 4, 0), 1, 0));
    drain();

    note("reset: reset in mid-traffic");
    for (int round = 0; round < 3; round++) begin
      bit [15:0] lock = place(round + 2, 77, 1, 0);
      configure(REG_HOST_ENABLE, 32'h7FFF);
      configure(REG_PARK_TIMEOUT, 32'h2000);
      run(0, acquire(1, lock, 1, 64'h3));
      send(0, acquire(2, lock, 1, 64'h4));
      for (int i = 0; i < 40 + 13 * round; i++) begin
        for (int p = 0; p < 4; p++)
          while (req_queue[p].size() < 2) send(p, random_request(p, 0, 2));
        tick();
      end
      assert_reset();
      tick(RESET_CYCLES - 20);

      // Hold requests through reset so that they go at the first ready cycle
      lock_read = acquire(5, lock, 1, 64'h55);
      word_read = fetch_add(10, place(round, 4 * ($urandom % 4), 1, 0), 1, 0);
      tick(20);
      send(1, lock_read);
      send(2, word_read);
      release_reset();
      while (!lock_read.is_accepted && cycle < reset_rise + 12) tick();
      if (!lock_read.is_accepted || lock_read.accepted > reset_rise + 7)
        fail("acquire waiting through reset not accepted at the first ready cycle");
      if (ahb_state == 0) ahb_check(REG_HOST_ENABLE, 32'hFFFF, "host enable after reset");
      ahb_check(REG_PARK_TIMEOUT, 32'h100, "park time-out after reset");
      drain();
      expect_status(lock_read, 0, "acquire after reset");
      expect_value(lock_read, 0, "acquire after reset");
      expect_value(word_read, 0, "window after reset");
      expect_latency(lock_read, LATENCY, "first request after reset");
      check_counters("counters after reset");
      run(0, swap(5, lock, 1, 0));
    end

    note("reset: reset in each cycle of a request transfer");
    for (int offset = 0; offset <= 12; offset++) begin
      amu_txn first_request = fetch_add(4, place(offset & 7, 5, 0, 0), 1, 64'h1);
      gap_percent = 0;
      send(0, fetch_add(4, place(offset & 7, 5, 0, 0), 1, 64'h1));
      send(0, first_request);
      send(1, swap(5, place((offset + 1) & 7, 6, 1, 0), 1, 64'h77));
      tick(offset);
      assert_reset();
      tick(RESET_CYCLES - 1);
      release_reset();
      tick(8);
      t = fetch_add(7, place(offset & 7, 5, 0, 0), 1, 64'h0);
      run(0, t);
      expect_value(t, 0, "word written just before reset");
      t = fetch_add(7, place((offset + 1) & 7, 6, 1, 0), 1, 64'h0);
      run(0, t);
      expect_value(t, 0, "word swapped just before reset");
    end

    note("reset: reset in each cycle of an AHB transfer");
    for (int lead = -2; lead <= 4; lead++) ahb_around_reset(lead);

    note("reset: AHB during reset and at its end");
    assert_reset();
    tick(10);
    for (int i = 0; i < 4; i++) begin
      ahb_transfer(i % 2, REG_PARK_TIMEOUT, 32'h55);
      if (ahb_error_cycles != 1 || !ahb_error_final)
        fail($sformatf("AHB transfer in reset: %0d error cycles, final hresp %0d", ahb_error_cycles,
                       ahb_error_final));
      tick(i);
    end
    tick(RESET_CYCLES - 30);
    release_reset();
    tick(3);
    ahb_check(REG_ID, ID_VALUE, "first AHB access after reset");
    ahb_check(REG_PARK_TIMEOUT, 32'h100, "write in reset ignored");
    drain();
  endtask

  // Every lock-table write matched, and every register file clocked
  function automatic void check_lock_writes_done();
    int unmatched = 0;
    int missing = 0;
    for (int l = 0; l < LINES; l++) begin
      unmatched += seen_lock[l].size();
      missing += model.lock_writes[l].size();
    end
    if (unmatched > 0) fail($sformatf("%0d lock-table writes that no operation explains", unmatched));
    if (missing > 0) fail($sformatf("%0d lock-table writes expected and never seen", missing));
    foreach (amu_regfile_monitor::clock_edges[m])
      if (amu_regfile_monitor::clock_edges[m] == 0)
        fail($sformatf("register file model %s saw no clock edge", amu_regfile_monitor::paths[m]));
    if (amu_regfile_monitor::paths.size() != 72)
      fail($sformatf("%0d register file models enrolled, expected 72", amu_regfile_monitor::paths.size()));
    note($sformatf("lock table: %0d writes checked, %0d reset sweep writes, responses %0d or more cycles after their write",
                   lock_writes_checked, sweep_writes, write_to_response));
  endfunction

  // Stop a hung run
  initial begin
    longint limit;
    limit = 400000;
    if ($value$plusargs("cycles=%d", limit)) ;
    wait (cycle > limit);
    fail("watchdog: test did not finish");
    $finish;
  end

  always @(cycle_done)
    if (checks_on && !reset_low && !shifting && outstanding() > 0 && cycle - last_transfer_cycle > 20000) begin
      fail("watchdog: no response for 20000 cycles");
      $finish;
    end

  initial begin
    cycle = 0;
    failures = 0;
    checks_on = 0;
    flushing = 0;
    shifting = 0;
    reset_low = 0;
    reset_fall = -100;
    reset_rise = -100;
    gap_percent = 0;
    ready_percent = 100;
    next_id = 0;
    transfers_total = 0;
    record_banks = 0;
    macros_enrolled = 0;
    lock_writes_checked = 0;
    sweep_writes = 0;
    write_to_response = 1 << 30;
    last_transfer_cycle = 0;
    ahb_go = 0;
    ahb_state = 0;
    ahb_done = 0;
    for (int p = 0; p < 4; p++) begin
      driving[p] = null;
      driving_taken[p] = 0;
      showing[p] = null;
    end
    for (int h = 0; h < 16; h++) begin
      next_tag[h] = 0;
      tag_busy[h] = '0;
    end
    model = new();
    fab_rst_n = 0;
    req_valid = 0;
    rsp_ready = 0;
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_haddr = 0;
    ahb_hwrite = 0;
    ahb_hsize = 2;
    ahb_hwdata = 0;
    scan_en = 0;
    scan_in = 0;
    for (int p = 0; p < 4; p++) begin
      req_header[p] = 0;
      req_operand[p] = 0;
    end

    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    $display("amu_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Apply the power-on reset
    reset_low = 1;
    reset_fall = 0;
    flushing = 1;
    repeat (4) @(posedge fab_clk);
    checks_on = 1;
    tick(RESET_CYCLES - 4);
    release_reset();
    tick(8);
    note("reset done");

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "errors": test_errors();
      "locks": test_locks();
      "owner": test_owner();
      "timeouts": test_timeouts();
      "hotline": test_hotline();
      "ahb": test_ahb();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    tick(20);
    if (outstanding() != 0) fail("requests left outstanding at the end");
    for (int b = 0; b < 8; b++)
      if (model.expected_handoff[b] != null) fail($sformatf("bank %0d hand-off never presented", b));
    check_lock_writes_done();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
