// Request port buffer

module amu_port_buffer
  import amu_pkg::*;
(
  input  logic                        fab_clk,
  input  logic                        reset_active,
  input  logic                        scan_en,

  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [HEADER_BITS-1:0]      req_header,
  input  logic [OPERAND_BITS-1:0]     req_operand,
  output logic                        accepted,

  input  logic                        window_enable,
  input  logic [15:0]                 host_enable,
  input  logic [7:0]                  aging_threshold,

  input  logic                        head_grant,
  output logic [7:0]                  head_request,
  output logic [7:0]                  head_wait,
  output logic                        head_aged,
  output logic [LINK_HEADER_BITS-1:0] head_header,
  output logic [OPERAND_BITS-1:0]     head_operand
);

  logic                        ready_q;
  logic                        head_valid;
  logic [2:0]                  head_bank;
  logic                        tail_valid;
  logic [2:0]                  tail_bank;
  logic [LINK_HEADER_BITS-1:0] tail_header;
  logic [OPERAND_BITS-1:0]     tail_operand;

  logic                        request_enabled;
  logic [2:0]                  incoming_opcode;
  logic [LINK_HEADER_BITS-1:0] incoming_header;
  logic                        incoming_to_head;
  logic                        head_valid_next;
  logic                        tail_valid_next;
  logic                        head_clock;
  logic                        tail_clock;

  // Gate the port while in reset
  assign req_ready = ready_q && !reset_active;
  assign accepted = req_valid && req_ready;

  // Replace the opcode of a disabled request
  assign request_enabled = window_enable && host_enable[req_header[29:26]];
  assign incoming_opcode = request_enabled ? req_header[34:32] : OP_DISABLED;

  // Drop the bank bits from the link header
  assign incoming_header = {incoming_opcode, req_header[31:8], req_header[4:0]};

  // Steer the request to the head when it is free after this cycle
  assign incoming_to_head = !head_valid || (head_grant && !tail_valid);

  assign head_valid_next = tail_valid || accepted || (head_valid && !head_grant);
  assign tail_valid_next = (tail_valid && !head_grant) || (accepted && !incoming_to_head);

  // Occupancy and ready
  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready_q <= !(head_valid_next && tail_valid_next);
    end
  end

  // Head entry
  // The head changes only when it is granted or empty, so its gate opens on those and never waits on
  // req_valid. The head keeps its own enable, because an open gate does not mean an accepted request.
  amu_clock_gate u_head_gate (
    .clk(fab_clk),
    .enable(head_grant || !head_valid || reset_active),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_grant && tail_valid) begin
      head_bank <= tail_bank;
      head_header <= tail_header;
      head_operand <= tail_operand;
    end else if (accepted && incoming_to_head) begin
      head_bank <= req_header[7:5];
      head_header <= incoming_header;
      head_operand <= req_operand;
    end
  end

  // Tail entry
  // A request can enter the tail only while the head is valid and the tail empty. The gate opens on that
  // state, and the tail then takes the port's request whether or not it is accepted, since the tail is
  // read only while it is valid.
  amu_clock_gate u_tail_gate (
    .clk(fab_clk),
    .enable((head_valid && !tail_valid) || reset_active),
    .test_enable(scan_en),
    .gated_clk(tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail_bank <= req_header[7:5];
    tail_header <= incoming_header;
    tail_operand <= req_operand;
  end

  // Count the cycles the head has waited, saturating
  always_ff @(posedge fab_clk) begin
    if (head_grant || !head_valid) begin
      head_wait <= '0;
    end else begin
      head_wait <= head_wait + {7'd0, head_wait != 8'hFF};
    end
  end

  assign head_aged = head_wait >= aging_threshold;
  assign head_request = (8'd1 << head_bank) & {8{head_valid}};

endmodule
