// Bank partition

module amu_bank
  import amu_pkg::*;
(
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         req_valid,
  input  logic [31:0]  req_header,
  input  logic [127:0] req_operand,
  output logic         rsp_valid,
  output logic [80:0]  rsp_payload,
  input  logic         rsp_credit,
  input  logic [15:0]  cfg_park_timeout,
  input  logic [6:0]   cfg_handoff_limit
);

  localparam int W = WAIT_ENTRIES;

  // Register reset at the pin
  // The bank reset fans out to every register and the memory sweep, so it starts from a register of
  // its own rather than from the pin, whose budget is spent on the wire from the top.
  logic reset_n;

  always_ff @(posedge fab_clk) begin
    reset_n <= rst_n;
  end


  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // B0 pin registers
  // The link register is not clock gated, because its enable would arrive from the pin with the
  // link's input delay already spent.

  logic         link_valid;
  logic [31:0]  link_header;
  logic [127:0] link_operand;
  logic         credit_return;
  logic [15:0]  park_timeout;
  logic [6:0]   handoff_limit;

  always_ff @(posedge fab_clk) begin
    if (!reset_n) begin
      link_valid    <= 1'b0;
      link_header   <= '0;
      link_operand  <= '0;
      credit_return <= 1'b0;
      park_timeout  <= '0;
      handoff_limit <= '0;
    end else begin
      link_valid    <= req_valid;
      link_header   <= req_header;
      link_operand  <= req_operand;
      credit_return <= rsp_credit;
      park_timeout  <= cfg_park_timeout;
      handoff_limit <= cfg_handoff_limit;
    end
  end

  // Decode request
  logic [2:0]  link_opcode;
  logic [1:0]  link_size;
  logic [3:0]  link_host;
  logic [9:0]  link_tag;
  logic [7:0]  link_line;
  logic [1:0]  link_word;
  logic        link_half;
  logic [1:0]  link_byte;
  logic        link_wide;
  logic        link_supported;
  logic        link_aligned;
  logic        link_exec;
  logic        link_acquire;
  logic [63:0] link_low;
  logic [63:0] link_high;
  logic [63:0] link_store;
  logic [63:0] link_addend;
  logic [63:0] link_store_aligned;

  assign link_opcode = link_header[31:29];
  assign link_size   = link_header[28:27];
  assign link_host   = link_header[26:23];
  assign link_tag    = link_header[22:13];
  assign link_line   = link_header[12:5];
  assign link_word   = link_header[4:3];
  assign link_half   = link_header[2];
  assign link_byte   = link_header[1:0];
  assign link_low    = link_operand[63:0];
  assign link_high   = link_operand[127:64];

  assign link_wide      = link_size == SIZE_64;
  assign link_supported = ((link_opcode == OP_FETCH_ADD) | (link_opcode == OP_SWAP) | (link_opcode == OP_CAS))
                          & ((link_size == SIZE_32) | link_wide);
  assign link_aligned   = (link_byte == 2'd0) & ~(link_wide & link_half);
  assign link_exec      = link_valid & link_supported & link_aligned;

  // Detect acquire
  // The compare value must be 0 and the swap value not 0, both at the operation's size.
  assign link_acquire = (link_opcode == OP_CAS)
                        & (link_low[31:0] == '0) & (~link_wide | (link_low[63:32] == '0))
                        & ((link_high[31:0] != '0) | (link_wide & (link_high[63:32] != '0)));

  // Align operands to the half they work on
  assign link_store = (link_opcode == OP_SWAP) ? link_low : link_high;

  always_comb begin
    if (link_wide) begin
      link_addend        = link_low;
      link_store_aligned = link_store;
    end else if (link_half) begin
      link_addend        = {link_low[31:0], 32'd0};
      link_store_aligned = {link_store[31:0], 32'd0};
    end else begin
      link_addend        = {32'd0, link_low[31:0]};
      link_store_aligned = {32'd0, link_store[31:0]};
    end
  end

  // B1 registers

  logic         b1_clock;
  logic         b1_valid;
  logic         b1_exec;
  logic         b1_unsupported;
  logic         b1_add;
  logic         b1_swap;
  logic         b1_wide;
  logic [1:0]   b1_word;
  logic         b1_half;
  logic [7:0]   b1_line;
  logic [3:0]   b1_host;
  logic [9:0]   b1_tag;
  logic         b1_acquire;
  logic [63:0]  b1_addend;
  logic [63:0]  b1_store;
  logic [W-1:0] b1_match;
  logic [W-1:0] b1_parked;

  // B2 registers
  logic         b2_clock;
  logic         b2_valid;
  logic         b2_exec;
  logic         b2_unsupported;
  logic         b2_add;
  logic         b2_swap;
  logic         b2_wide;
  logic [1:0]   b2_word;
  logic         b2_half;
  logic [7:0]   b2_line;
  logic [3:0]   b2_host;
  logic [9:0]   b2_tag;
  logic         b2_acquire;
  logic [63:0]  b2_addend;
  logic [63:0]  b2_store;
  logic [W-1:0] b2_match;
  logic [W-1:0] b2_parked;
  logic [63:0]  b2_read_word;
  logic [63:0]  b2_read_row;
  logic         b2_near_word;
  logic         b2_far_word;
  logic         b2_near_row;
  logic         b2_far_row;

  // Results of the two previous operations
  logic         near_clock;
  logic         near_exec;
  logic [7:0]   near_line;
  logic [1:0]   near_word;
  logic [63:0]  near_data;
  logic [63:0]  near_row;
  logic         far_clock;
  logic         far_exec;
  logic [7:0]   far_line;
  logic [1:0]   far_word;
  logic [63:0]  far_data;
  logic [63:0]  far_row;

  // Wait-buffer events of this cycle
  logic [W-1:0] allocate;
  logic [W-1:0] remove;
  logic [W-1:0] search_match;
  logic [W-1:0] search_parked;
  logic         link_same_line;
  logic         link_same_host;
  logic         b1_same_line;
  logic         b1_same_host;

  // Keep search results current
  // A search result is corrected at every edge for the entries that the operation in B3 frees or
  // fills, so that B3 always sees the live waiters on its line.
  assign link_same_line = link_line == b2_line;
  assign link_same_host = link_host == b2_host;
  assign b1_same_line   = b1_line == b2_line;
  assign b1_same_host   = b1_host == b2_host;

  amu_clock_gate u_b1_gate (
    .clk         (fab_clk),
    .enable      (link_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (b1_clock)
  );

  always_ff @(posedge fab_clk) begin
    if (!reset_n) begin
      b1_valid  <= 1'b0;
      b1_exec   <= 1'b0;
      b1_match  <= '0;
      b1_parked <= '0;
    end else begin
      b1_valid  <= link_valid;
      b1_exec   <= link_exec;
      b1_match  <= (search_match & ~remove) | (allocate & {W{link_same_line}});
      b1_parked <= (search_parked & ~remove) | (allocate & {W{link_same_line & link_same_host}});
    end
  end

  always_ff @(posedge b1_clock) begin
    if (!reset_n) begin
      b1_unsupported <= 1'b0;
      b1_add         <= 1'b0;
      b1_swap        <= 1'b0;
      b1_wide        <= 1'b0;
      b1_word        <= '0;
      b1_half        <= 1'b0;
      b1_line        <= '0;
      b1_host        <= '0;
      b1_tag         <= '0;
      b1_acquire     <= 1'b0;
      b1_addend      <= '0;
      b1_store       <= '0;
    end else begin
      b1_unsupported <= ~link_supported;
      b1_add         <= link_opcode == OP_FETCH_ADD;
      b1_swap        <= link_opcode == OP_SWAP;
      b1_wide        <= link_wide;
      b1_word        <= link_word;
      b1_half        <= link_half;
      b1_line        <= link_line;
      b1_host        <= link_host;
      b1_tag         <= link_tag;
      b1_acquire     <= link_acquire;
      b1_addend      <= link_addend;
      b1_store       <= link_store_aligned;
    end
  end

  // Memories

  logic [63:0] read_word;
  logic [63:0] read_row;
  logic        lock_write;
  logic [31:0] entry_next;
  logic [63:0] final_word;
  logic        handoff;

  amu_bank_memory u_memory (
    .fab_clk           (fab_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .read_enable       (link_valid),
    .read_line         (link_line),
    .read_word         (link_word),
    .capture_line      (b1_line),
    .capture_word      (b1_word),
    .read_data         (read_word),
    .lock_data         (read_row),
    .write_enable      (b2_exec),
    .write_line        (b2_line),
    .write_word        (b2_word),
    .write_low         (b2_wide | ~b2_half | handoff),
    .write_high        (b2_wide | b2_half | handoff),
    .write_data        (final_word),
    .lock_write_enable (lock_write),
    .lock_write_entry  (entry_next)
  );

  // B2 registers with forwarding selects
  // An operation one or two behind on the same word reads the macro before or at the edge where the
  // older one writes it, so it takes the older result instead. Lock rows match on the row alone.

  amu_clock_gate u_b2_gate (
    .clk         (fab_clk),
    .enable      (b1_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (b2_clock)
  );

  always_ff @(posedge fab_clk) begin
    if (!reset_n) begin
      b2_valid     <= 1'b0;
      b2_exec      <= 1'b0;
      b2_match     <= '0;
      b2_parked    <= '0;
      b2_near_word <= 1'b0;
      b2_far_word  <= 1'b0;
      b2_near_row  <= 1'b0;
      b2_far_row   <= 1'b0;
    end else begin
      b2_valid     <= b1_valid;
      b2_exec      <= b1_exec;
      b2_match     <= (b1_match & ~remove) | (allocate & {W{b1_same_line}});
      b2_parked    <= (b1_parked & ~remove) | (allocate & {W{b1_same_line & b1_same_host}});
      b2_near_word <= b2_exec & b1_same_line & (b1_word == b2_word);
      b2_far_word  <= near_exec & (b1_line == near_line) & (b1_word == near_word);
      b2_near_row  <= b2_exec & (b1_line[7:1] == b2_line[7:1]);
      b2_far_row   <= near_exec & (b1_line[7:1] == near_line[7:1]);
    end
  end

  always_ff @(posedge b2_clock) begin
    if (!reset_n) begin
      b2_unsupported <= 1'b0;
      b2_add         <= 1'b0;
      b2_swap        <= 1'b0;
      b2_wide        <= 1'b0;
      b2_word        <= '0;
      b2_half        <= 1'b0;
      b2_line        <= '0;
      b2_host        <= '0;
      b2_tag         <= '0;
      b2_acquire     <= 1'b0;
      b2_addend      <= '0;
      b2_store       <= '0;
      b2_read_word   <= '0;
      b2_read_row    <= '0;
    end else begin
      b2_unsupported <= b1_unsupported;
      b2_add         <= b1_add;
      b2_swap        <= b1_swap;
      b2_wide        <= b1_wide;
      b2_word        <= b1_word;
      b2_half        <= b1_half;
      b2_line        <= b1_line;
      b2_host        <= b1_host;
      b2_tag         <= b1_tag;
      b2_acquire     <= b1_acquire;
      b2_addend      <= b1_addend;
      b2_store       <= b1_store;
      b2_read_word   <= read_word;
      b2_read_row    <= read_row;
    end
  end

  // B3 execute

  logic [63:0]  original;
  logic [63:0]  result;
  logic         equal;
  logic         zero_low;
  logic         zero_high;
  logic [W-1:0] oldest;
  logic [3:0]   oldest_host;
  logic [9:0]   oldest_tag;
  logic [63:0]  oldest_swap;
  logic [15:0]  waiter_hosts;
  logic [W-1:0] expiring;
  logic [3:0]   expiring_host;
  logic [9:0]   expiring_tag;
  logic [63:0]  expiring_value;
  logic [W-1:0] vacant;
  logic         park;
  logic         refuse;
  logic         timeout;
  logic [63:0]  row_next;
  logic         track;
  logic [63:0]  lock_value;

  amu_bank_alu u_alu (
    .read_word (b2_read_word),
    .near_word (near_data),
    .far_word  (far_data),
    .from_near (b2_near_word),
    .from_far  (b2_far_word),
    .is_add    (b2_add),
    .is_swap   (b2_swap),
    .wide      (b2_wide),
    .half      (b2_half),
    .addend    (b2_addend),
    .store     (b2_store),
    .original  (original),
    .result    (result),
    .equal     (equal),
    .zero_low  (zero_low),
    .zero_high (zero_high)
  );

  amu_bank_lock u_lock (
    .exec          (b2_exec),
    .acquire       (b2_acquire),
    .wide          (b2_wide),
    .word          (b2_word),
    .half          (b2_half),
    .line          (b2_line),
    .host          (b2_host),
    .read_row      (b2_read_row),
    .near_row      (near_row),
    .far_row       (far_row),
    .from_near     (b2_near_row),
    .from_far      (b2_far_row),
    .equal         (equal),
    .result        (result),
    .zero_low      (zero_low),
    .zero_high     (zero_high),
    .waiters       (b2_match),
    .parked        (b2_parked),
    .oldest_host   (oldest_host),
    .oldest_swap   (oldest_swap),
    .waiter_hosts  (waiter_hosts),
    .expiring      (expiring),
    .vacant        (vacant),
    .park_timeout  (park_timeout),
    .handoff_limit (handoff_limit),
    .park          (park),
    .refuse        (refuse),
    .handoff       (handoff),
    .timeout       (timeout),
    .lock_write    (lock_write),
    .entry_next    (entry_next),
    .row_next      (row_next),
    .final_word    (final_word),
    .track         (track),
    .lock_value    (lock_value)
  );

  // Wait-buffer events
  assign allocate = vacant & {W{park}};
  assign remove   = (oldest & {W{handoff}}) | (expiring & {W{timeout}});

  amu_bank_wait u_wait (
    .fab_clk        (fab_clk),
    .rst_n            (reset_n),
    .scan_en        (scan_en),
    .search_line    (link_line),
    .search_host    (link_host),
    .search_match   (search_match),
    .search_parked  (search_parked),
    .waiters        (b2_match),
    .oldest         (oldest),
    .oldest_host    (oldest_host),
    .oldest_tag     (oldest_tag),
    .oldest_swap    (oldest_swap),
    .waiter_hosts   (waiter_hosts),
    .expiring       (expiring),
    .expiring_host  (expiring_host),
    .expiring_tag   (expiring_tag),
    .expiring_value (expiring_value),
    .vacant         (vacant),
    .allocate       (allocate),
    .allocate_host  (b2_host),
    .allocate_tag   (b2_tag),
    .allocate_line  (b2_line),
    .allocate_swap  (b2_store),
    .allocate_value (original),
    .allocate_count (park_timeout - 16'd1),
    .remove         (remove),
    .track          (b2_match & {W{track}}),
    .track_value    (lock_value)
  );

  // Keep results for forwarding
  amu_clock_gate u_near_gate (
    .clk         (fab_clk),
    .enable      (b2_exec | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (near_clock)
  );

  amu_clock_gate u_far_gate (
    .clk         (fab_clk),
    .enable      (near_exec | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (far_clock)
  );

  always_ff @(posedge fab_clk) begin
    if (!reset_n) begin
      near_exec <= 1'b0;
      far_exec  <= 1'b0;
    end else begin
      near_exec <= b2_exec;
      far_exec  <= near_exec;
    end
  end

  always_ff @(posedge near_clock) begin
    if (!reset_n) begin
      near_line <= '0;
      near_word <= '0;
      near_data <= '0;
      near_row  <= '0;
    end else begin
      near_line <= b2_line;
      near_word <= b2_word;
      near_data <= final_word;
      near_row  <= row_next;
    end
  end

  always_ff @(posedge far_clock) begin
    if (!reset_n) begin
      far_line <= '0;
      far_word <= '0;
      far_data <= '0;
      far_row  <= '0;
    end else begin
      far_line <= near_line;
      far_word <= near_word;
      far_data <= near_data;
      far_row  <= near_row;
    end
  end

  // B4 respond

  logic [2:0]  op_status;
  logic [63:0] op_value;
  logic [2:0]  wait_status;
  logic [3:0]  wait_host;
  logic [9:0]  wait_tag;
  logic [63:0] wait_value;

  always_comb begin
    if (!b2_exec) begin
      op_status = b2_unsupported ? STATUS_UNSUPPORTED : STATUS_ABORT;
    end else if (refuse) begin
      op_status = STATUS_NOT_PARKED;
    end else begin
      op_status = STATUS_DONE;
    end
  end

  assign op_value    = original & {64{b2_exec}};
  assign wait_status = handoff ? STATUS_HANDOFF : STATUS_TIMEOUT;
  assign wait_host   = handoff ? oldest_host : expiring_host;
  assign wait_tag    = handoff ? oldest_tag : expiring_tag;
  assign wait_value  = handoff ? '0 : expiring_value;

  amu_bank_response u_response (
    .fab_clk       (fab_clk),
    .rst_n           (reset_n),
    .scan_en       (scan_en),
    .load          (b2_valid | (|expiring)),
    .op_valid      (b2_valid & ~park),
    .op_payload    ({op_status, b2_host, b2_tag, op_value}),
    .wait_valid    (handoff | timeout),
    .wait_first    (timeout),
    .wait_payload  ({wait_status, wait_host, wait_tag, wait_value}),
    .credit_return (credit_return),
    .rsp_valid     (rsp_valid),
    .rsp_payload   (rsp_payload)
  );

endmodule
