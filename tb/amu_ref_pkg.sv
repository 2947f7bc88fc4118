// Linaria-AMU reference model

`timescale 1ns / 1ps

package amu_ref_pkg;

  localparam int WAIT_ENTRIES = 12;
  localparam int RESPONSE_BUFFER = 5;
  localparam int BANK_OUTSTANDING = 20;
  localparam int LATENCY = 9;
  localparam int CONFIG_DELAY = 3;
  localparam int PARK_EDGES = 5;
  localparam int RESET_CYCLES = 160;
  localparam int LINES = 2048;
  localparam int WORDS = 8192;

  localparam bit [2:0] OP_FETCHADD = 3'd0;
  localparam bit [2:0] OP_SWAP = 3'd1;
  localparam bit [2:0] OP_CAS = 3'd2;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_HOST_ENABLE = 12'h008;
  localparam bit [11:0] REG_AGING_THRESHOLD = 12'h00C;
  localparam bit [11:0] REG_PARK_TIMEOUT = 12'h010;
  localparam bit [11:0] REG_HANDOFF_LIMIT = 12'h014;
  localparam bit [11:0] REG_REQUESTS_PORT0 = 12'h020;
  localparam bit [11:0] REG_HANDOFFS = 12'h030;
  localparam bit [11:0] REG_PARKS_REFUSED = 12'h034;
  localparam bit [11:0] REG_PARK_TIMEOUTS = 12'h038;
  localparam bit [11:0] REG_ERRORS = 12'h03C;

  localparam bit [31:0] ID_VALUE = 32'h414D_5502;

  // One request and, once seen, its response
  class amu_txn;
    int id;
    int port;
    bit [2:0] opcode;
    bit [1:0] size;
    bit [3:0] host;
    bit [9:0] tag;
    bit [15:0] offset;
    bit [127:0] operand;
    longint accepted;
    longint presented;
    longint transferred;
    longint parked_at;
    int timeout_min;
    int timeout_max;
    bit is_accepted;
    bit is_presented;
    bit is_parked;
    bit is_done;
    bit [2:0] status;
    bit [63:0] value;

    function new(bit [2:0] opcode, bit [1:0] size, bit [3:0] host, bit [15:0] offset,
                 bit [127:0] operand);
      this.opcode = opcode;
      this.size = size;
      this.host = host;
      this.offset = offset;
      this.operand = operand;
    endfunction

    function bit [34:0] header();
      return {opcode, size, host, tag, offset};
    endfunction

    function int bank();
      return offset[7:5];
    endfunction

    function int line();
      return offset[15:5];
    endfunction

    function int word();
      return offset[4:3];
    endfunction

    function int word_index();
      return offset[15:3];
    endfunction

    function bit [63:0] compare_value();
      return size[0] ? operand[63:0] : {32'd0, operand[31:0]};
    endfunction

    function bit [63:0] swap_value();
      return size[0] ? operand[127:64] : {32'd0, operand[95:64]};
    endfunction

    function bit [63:0] addend();
      return size[0] ? operand[63:0] : {32'd0, operand[31:0]};
    endfunction

    function bit is_acquire();
      return opcode == OP_CAS && size < 2 && compare_value() == 0 && swap_value() != 0;
    endfunction

    function bit supported();
      return opcode <= OP_CAS && size <= 1;
    endfunction

    function bit aligned();
      return size[0] ? offset[2:0] == 0 : offset[1:0] == 0;
    endfunction

    function string describe();
      return $sformatf("port %0d host %0d tag %0d op %0d size %0d offset 0x%04h operand 0x%032h",
                       port, host, tag, opcode, size, offset, operand);
    endfunction
  endclass

  // Register value history, for the configuration delay
  class amu_setting;
    longint edges[$];
    bit [31:0] values[$];

    function void reset(bit [31:0] value);
      edges = {-64'sd1000000};
      values = {value};
    endfunction

    function void write(longint edge_number, bit [31:0] value);
      edges.push_back(edge_number);
      values.push_back(value);
    endfunction

    function bit [31:0] current();
      return values[values.size() - 1];
    endfunction

    // Values a request accepted at edge accepted may use when decided by edge latest
    function void allowed(longint accepted, longint latest, ref bit [31:0] result[$]);
      int base = 0;
      for (int i = 0; i < edges.size(); i++)
        if (edges[i] + CONFIG_DELAY <= accepted) base = i;
      result = {values[base]};
      for (int i = base + 1; i < edges.size(); i++)
        if (edges[i] <= latest) result.push_back(values[i]);
    endfunction
  endclass

  class amu_model;
    bit [63:0] memory [WORDS];
    bit held [LINES];
    bit [3:0] owner [LINES];
    bit [1:0] lock_word [LINES];
    bit lock_half [LINES];
    bit lock_size [LINES];
    int handoffs [LINES];
    amu_txn waiters [8][$];
    amu_txn expected_handoff [8];
    bit [31:0] lock_writes [LINES][$];
    longint lock_write_responses [LINES][$];
    int written_lines [$];
    amu_setting control;
    amu_setting host_enable;
    amu_setting aging_threshold;
    amu_setting park_timeout;
    amu_setting handoff_limit;
    string message;

    // Count events for the progress lines
    int handoff_count;
    int refused_count;
    int timeout_count;
    int park_count;
    int release_count;
    int acquire_count;
    int owner_fail_count;

    function new();
      control = new();
      host_enable = new();
      aging_threshold = new();
      park_timeout = new();
      handoff_limit = new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < WORDS; i++) memory[i] = 0;
      for (int i = 0; i < LINES; i++) begin
        held[i] = 0;
        owner[i] = 0;
        lock_word[i] = 0;
        lock_half[i] = 0;
        lock_size[i] = 0;
        handoffs[i] = 0;
        lock_writes[i].delete();
        lock_write_responses[i].delete();
      end
      written_lines.delete();
      for (int b = 0; b < 8; b++) begin
        waiters[b].delete();
        expected_handoff[b] = null;
      end
      control.reset(32'h1);
      host_enable.reset(32'hFFFF);
      aging_threshold.reset(32'h8);
      park_timeout.reset(32'h100);
      handoff_limit.reset(32'h0);
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data, longint edge_number);
      case (address & 12'hFFC)
        REG_CONTROL: control.write(edge_number, data & 32'h1);
        REG_HOST_ENABLE: host_enable.write(edge_number, data & 32'hFFFF);
        REG_AGING_THRESHOLD: aging_threshold.write(edge_number, data & 32'hFF);
        REG_PARK_TIMEOUT: park_timeout.write(edge_number, data & 32'hFFFF);
        REG_HANDOFF_LIMIT: handoff_limit.write(edge_number, data & 32'h7F);
        default: ;
      endcase
    endfunction

    // Expected read value of a configuration or constant register, -1 for counters
    function longint register_value(bit [11:0] address);
      case (address & 12'hFFC)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return control.current();
        REG_HOST_ENABLE: return host_enable.current();
        REG_AGING_THRESHOLD: return aging_threshold.current();
        REG_PARK_TIMEOUT: return park_timeout.current();
        REG_HANDOFF_LIMIT: return handoff_limit.current();
        12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C: return -1;
        default: return 0;
      endcase
    endfunction

    // Access a word at the operation's size
    function bit [63:0] read_word(amu_txn t);
      bit [63:0] w = memory[t.word_index()];
      if (t.size[0]) return w;
      return t.offset[2] ? {32'd0, w[63:32]} : {32'd0, w[31:0]};
    endfunction

    function void write_word(amu_txn t, bit [63:0] value);
      int i = t.word_index();
      if (t.size[0]) memory[i] = value;
      else if (t.offset[2]) memory[i][63:32] = value[31:0];
      else memory[i][31:0] = value[31:0];
    endfunction

    function bit [63:0] lock_value(int line);
      bit [63:0] w = memory[line * 4 + lock_word[line]];
      if (lock_size[line]) return w;
      return lock_half[line] ? {32'd0, w[63:32]} : {32'd0, w[31:0]};
    endfunction

    function void write_lock_value(int line, bit [63:0] value);
      int i = line * 4 + lock_word[line];
      if (lock_size[line]) memory[i] = value;
      else if (lock_half[line]) memory[i][63:32] = value[31:0];
      else memory[i][31:0] = value[31:0];
    endfunction

    function bit on_lock_word(amu_txn t);
      int l = t.line();
      return held[l] && t.word() == lock_word[l] && t.size[0] == lock_size[l] &&
             (t.size[0] || t.offset[2] == lock_half[l]);
    endfunction

    function bit overlaps_lock_word(amu_txn t);
      int l = t.line();
      return held[l] && t.word() == lock_word[l] &&
             (t.size[0] || lock_size[l] || t.offset[2] == lock_half[l]);
    endfunction

    function bit has_parked(int bank, int line, bit [3:0] host);
      for (int i = 0; i < waiters[bank].size(); i++)
        if (waiters[bank][i].line() == line && waiters[bank][i].host == host) return 1;
      return 0;
    endfunction

    // Hosts with a CAS parked on the line
    function bit [15:0] waiter_mask(int bank, int line);
      bit [15:0] mask = 0;
      for (int i = 0; i < waiters[bank].size(); i++)
        if (waiters[bank][i].line() == line) mask[waiters[bank][i].host] = 1;
      return mask;
    endfunction

    // Lock-table entry that an operation on the line writes, after the model has applied it
    // The cycle at which the writing operation's response was presented goes with it, -1 for a park.
    function void expect_lock_write(int bank, int line, longint presented);
      bit [31:0] entry = 0;
      if (held[line]) begin
        entry[31] = 1;
        entry[30:27] = owner[line];
        entry[26:11] = waiter_mask(bank, line);
        entry[10:4] = 7'(handoffs[line]);
        entry[3:1] = {lock_word[line], lock_half[line]};
        entry[0] = lock_size[line];
      end
      lock_writes[line].push_back(entry);
      lock_write_responses[line].push_back(presented);
      written_lines.push_back(line);
    endfunction

    // Whether the enables let the request through: bit 0 possible, bit 1 possible refusal
    function bit [1:0] enable_outcomes(amu_txn t, longint latest);
      bit [31:0] windows[$];
      bit [31:0] hosts[$];
      bit [1:0] result = 0;
      control.allowed(t.accepted, latest, windows);
      host_enable.allowed(t.accepted, latest, hosts);
      foreach (windows[i])
        foreach (hosts[j])
          if (windows[i][0] && hosts[j][t.host]) result[0] = 1;
          else result[1] = 1;
      return result;
    endfunction

    // Park decision outcomes: bit 0 park possible, bit 1 refusal possible
    function bit [1:0] park_outcomes(amu_txn t, longint latest, int pending, output int tmin,
                                     output int tmax);
      bit [31:0] timeouts[$];
      bit [31:0] limits[$];
      int l = t.line();
      int b = t.bank();
      bit timeout_on = 0, timeout_off = 0, limit_open = 0, limit_shut = 0;
      bit [1:0] result;
      park_timeout.allowed(t.accepted, latest, timeouts);
      handoff_limit.allowed(t.accepted, latest, limits);
      tmin = 65536;
      tmax = 0;
      foreach (timeouts[i]) begin
        if (timeouts[i] != 0) begin
          timeout_on = 1;
          if (timeouts[i] < tmin) tmin = timeouts[i];
          if (timeouts[i] > tmax) tmax = timeouts[i];
        end
        else timeout_off = 1;
      end
      foreach (limits[i])
        if (limits[i] == 0 || handoffs[l] < limits[i]) limit_open = 1;
        else limit_shut = 1;
      result[0] = owner[l] != t.host && !has_parked(b, l, t.host) &&
                  waiters[b].size() < WAIT_ENTRIES && timeout_on && limit_open;
      result[1] = owner[l] != t.host && (has_parked(b, l, t.host) ||
                  waiters[b].size() + pending >= WAIT_ENTRIES || timeout_off || limit_shut);
      return result;
    endfunction

    // Completion at execution: status 0, 2, 4 or 5
    function bit execute(amu_txn t, bit [2:0] status, bit [63:0] value, longint now,
                         int pending);
      bit [63:0] old, result, expect_value;
      bit [1:0] enables, parks;
      int l = t.line();
      int tmin, tmax;
      message = "";

      // Check unsupported and misaligned requests
      if (!t.supported()) begin
        if (status != 4 || value != 0) begin
          message = $sformatf("unsupported request needs status 4 value 0, saw status %0d value 0x%016h",
                              status, value);
          return 0;
        end
        return 1;
      end
      enables = enable_outcomes(t, now + 1);
      if (status == 4) begin
        if (!enables[1] || value != 0) begin
          message = $sformatf("status 4 value 0x%016h on a supported request from an enabled host",
                              value);
          return 0;
        end
        return 1;
      end
      if (!enables[0]) begin
        message = $sformatf("request from a disabled host or window completed with status %0d",
                            status);
        return 0;
      end
      if (!t.aligned()) begin
        if (status != 5 || value != 0) begin
          message = $sformatf("misaligned request needs status 5 value 0, saw status %0d value 0x%016h",
                              status, value);
          return 0;
        end
        return 1;
      end
      if (status == 5) begin
        message = "status 5 on an aligned request";
        return 0;
      end

      old = read_word(t);

      // Check the owner's acquire on its held lock word, which fails as an ordinary CAS and is not
      // counted as a refusal
      if (t.is_acquire() && on_lock_word(t) && owner[l] == t.host) begin
        if (status != 0) begin
          message = $sformatf("owner's acquire on its held lock word completed with status %0d, expected 0",
                              status);
          return 0;
        end
        if (value != old) begin
          message = $sformatf("owner's failed acquire value 0x%016h, expected 0x%016h", value, old);
          return 0;
        end
        owner_fail_count++;
        return 1;
      end

      // Check an acquire of another host that fails on the lock word of a held line
      if (t.is_acquire() && on_lock_word(t)) begin
        parks = park_outcomes(t, now, pending, tmin, tmax);
        if (status != 2) begin
          message = $sformatf("failed acquire on a held lock word completed with status %0d", status);
          return 0;
        end
        if (!parks[1]) begin
          message = "acquire refused (status 2) although it could park";
          return 0;
        end
        if (value != old) begin
          message = $sformatf("status 2 value 0x%016h, expected 0x%016h", value, old);
          return 0;
        end
        refused_count++;
        return 1;
      end

      if (status != 0) begin
        message = $sformatf("status %0d, expected 0", status);
        return 0;
      end
      // Take the seen value after a mismatch, so that one fault is reported once
      if (value != old) begin
        message = $sformatf("original value 0x%016h, expected 0x%016h", value, old);
        write_word(t, value);
        old = value;
      end

      // Compute the new value
      case (t.opcode)
        OP_FETCHADD: result = old + t.addend();
        OP_SWAP: result = t.operand[63:0];
        default: result = (old == t.compare_value()) ? t.swap_value() : old;
      endcase
      if (!t.size[0]) result = {32'd0, result[31:0]};
      write_word(t, result);

      // Apply a release or an acquire
      if (overlaps_lock_word(t) && lock_value(l) == 0) begin
        amu_txn next = null;
        int index = -1;
        release_count++;
        for (int i = 0; i < waiters[t.bank()].size(); i++)
          if (index < 0 && waiters[t.bank()][i].line() == l) index = i;
        if (index >= 0) begin
          next = waiters[t.bank()][index];
          waiters[t.bank()].delete(index);
          write_lock_value(l, next.swap_value());
          owner[l] = next.host;
          if (handoffs[l] < 127) handoffs[l]++;
          expected_handoff[t.bank()] = next;
        end
        else begin
          held[l] = 0;
          handoffs[l] = 0;
        end
        expect_lock_write(t.bank(), l, now);
      end
      else if (t.is_acquire() && !held[l] && old == 0) begin
        held[l] = 1;
        owner[l] = t.host;
        lock_word[l] = t.word();
        lock_half[l] = t.size[0] ? 1'b0 : t.offset[2];
        lock_size[l] = t.size[0];
        handoffs[l] = 0;
        acquire_count++;
        expect_lock_write(t.bank(), l, now);
      end
      return message == "";
    endfunction

    // A CAS known to have parked, placed at this point of the bank order
    function bit park(amu_txn t, longint now, int pending);
      bit [1:0] parks;
      int tmin, tmax;
      message = "";
      if (!(t.supported() && t.aligned() && t.is_acquire() && on_lock_word(t))) begin
        message = "request got no response in order: only an acquire on a held lock word may park";
        return 0;
      end
      if (enable_outcomes(t, now)[0] == 0) begin
        message = "request from a disabled host parked";
        return 0;
      end
      parks = park_outcomes(t, now, pending, tmin, tmax);
      if (!parks[0]) begin
        message = $sformatf("acquire parked although it had to be refused (owner %0d, waiters %0d, count %0d)",
                            owner[t.line()], waiters[t.bank()].size(), handoffs[t.line()]);
        return 0;
      end
      t.is_parked = 1;
      t.parked_at = now;
      t.timeout_min = tmin;
      t.timeout_max = tmax;
      waiters[t.bank()].push_back(t);
      park_count++;
      expect_lock_write(t.bank(), t.line(), -1);
      return 1;
    endfunction

    function bit timeout(amu_txn t, bit [63:0] value, longint now);
      int index = -1;
      message = "";
      for (int i = 0; i < waiters[t.bank()].size(); i++)
        if (waiters[t.bank()][i] == t) index = i;
      if (index < 0) begin
        message = "status 3 for a CAS that is not parked";
        return 0;
      end
      if (value == 0 || value != lock_value(t.line())) begin
        message = $sformatf("time-out value 0x%016h, lock word holds 0x%016h", value,
                            lock_value(t.line()));
        return 0;
      end
      if (now < t.accepted + PARK_EDGES + t.timeout_min) begin
        message = $sformatf("time-out presented at cycle %0d, accepted at %0d with time-out %0d",
                            now, t.accepted, t.timeout_min);
        return 0;
      end
      waiters[t.bank()].delete(index);
      timeout_count++;
      return 1;
    endfunction

    function bit handoff(amu_txn t, bit [63:0] value);
      message = "";
      if (expected_handoff[t.bank()] != t) begin
        message = (expected_handoff[t.bank()] == null) ? "hand-off without a release" :
                  $sformatf("hand-off to host %0d tag %0d, expected host %0d tag %0d", t.host, t.tag,
                            expected_handoff[t.bank()].host, expected_handoff[t.bank()].tag);
        return 0;
      end
      if (value != 0) begin
        message = $sformatf("hand-off value 0x%016h, expected 0", value);
        return 0;
      end
      expected_handoff[t.bank()] = null;
      handoff_count++;
      return 1;
    endfunction
  endclass

endpackage
