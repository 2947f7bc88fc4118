// Bank arbiter and link register

module amu_bank_arbiter
  import amu_pkg::*;
(
  input  logic                             fab_clk,
  input  logic                             reset_active,
  input  logic                             scan_en,

  input  logic [3:0]                       request,
  input  logic [3:0]                       head_aged,
  input  logic [3:0][3:0]                  outwaited,
  input  logic [3:0][LINK_HEADER_BITS-1:0] head_header,
  input  logic [3:0][OPERAND_BITS-1:0]     head_operand,
  output logic [3:0]                       grant,

  input  logic                             bank_rsp_valid,
  output logic                             link_valid,
  output logic [LINK_HEADER_BITS-1:0]      link_header,
  output logic [OPERAND_BITS-1:0]          link_operand
);

  localparam int OUTSTANDING_BITS = $clog2(RSP_QUEUE_DEPTH + 1);

  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic                        bank_open;
  logic [3:0]                  aged_request;
  logic [3:0]                  oldest_request;
  logic [3:0]                  candidates;
  logic [3:0]                  pick;
  logic                        granted;
  logic [LINK_HEADER_BITS-1:0] selected_header;
  logic [OPERAND_BITS-1:0]     selected_operand;
  logic                        link_loaded;
  logic                        link_clock;

  // Keep the aged ports that no other aged port has outwaited
  always_comb begin
    aged_request = request & head_aged;
    for (int p = 0; p < 4; p++) begin
      oldest_request[p] = aged_request[p] && ((aged_request & outwaited[p]) == '0);
    end
  end

  assign candidates = (aged_request != '0) ? oldest_request : request;

  amu_round_robin #(
    .WIDTH(4)
  ) u_round_robin (
    .fab_clk(fab_clk),
    .reset_active(reset_active),
    .request(candidates),
    .advance(granted),
    .grant(pick)
  );

  // Grant only while the bank has a response-queue entry free
  assign bank_open = outstanding < OUTSTANDING_BITS'(RSP_QUEUE_DEPTH);
  assign grant = bank_open ? pick : '0;
  assign granted = grant != '0;

  // Select the granted head
  always_comb begin
    selected_header = '0;
    selected_operand = '0;
    for (int p = 0; p < 4; p++) begin
      selected_header |= head_header[p] & {LINK_HEADER_BITS{grant[p]}};
      selected_operand |= head_operand[p] & {OPERAND_BITS{grant[p]}};
    end
  end

  // Link register
  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= granted;
    end
  end

  // Clock the link only around a grant
  // An idle link register holds zeros. Its gate opens while a port asks for the bank, which covers every
  // grant without waiting for the arbiter, and in the cycle after a grant to clear the link. That cycle has
  // its own register, because a grant in reset loads the link without setting link_valid.
  always_ff @(posedge fab_clk) begin
    link_loaded <= granted;
  end

  amu_clock_gate u_link_gate (
    .clk(fab_clk),
    .enable(request != '0 || link_loaded || reset_active),
    .test_enable(scan_en),
    .gated_clk(link_clock)
  );

  always_ff @(posedge link_clock) begin
    link_header <= selected_header;
    link_operand <= selected_operand;
  end

  // Count operations granted and not yet back in the response buffer
  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      outstanding <= '0;
    end else if (granted && !bank_rsp_valid) begin
      outstanding <= outstanding + 1'b1;
    end else if (!granted && bank_rsp_valid) begin
      outstanding <= outstanding - 1'b1;
    end
  end

endmodule
