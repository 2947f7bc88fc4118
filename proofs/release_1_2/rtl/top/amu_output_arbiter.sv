// Response port output arbiter

module amu_output_arbiter
  import amu_pkg::*;
(
  input  logic                         fab_clk,
  input  logic                         reset_active,

  input  logic [7:0]                   head_request,
  input  logic [7:0][PAYLOAD_BITS-1:0] head_payload,
  output logic [7:0]                   pop,

  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic [PAYLOAD_BITS-1:0]      rsp_payload,
  output logic                         taken
);

  logic                    valid_q;
  logic                    output_free;
  logic [7:0]              pick;
  logic [PAYLOAD_BITS-1:0] selected_payload;

  // Gate the port while in reset
  assign rsp_valid = valid_q && !reset_active;
  assign taken = rsp_valid && rsp_ready;

  // Refill the output register when it is empty or being emptied
  assign output_free = !rsp_valid || rsp_ready;

  amu_round_robin #(
    .WIDTH(8)
  ) u_round_robin (
    .fab_clk(fab_clk),
    .reset_active(reset_active),
    .request(head_request),
    .advance(output_free && head_request != '0),
    .grant(pick)
  );

  assign pop = output_free ? pick : '0;

  // Select the chosen head
  always_comb begin
    selected_payload = '0;
    for (int b = 0; b < 8; b++) begin
      selected_payload |= head_payload[b] & {PAYLOAD_BITS{pick[b]}};
    end
  end

  // Output register
  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      valid_q <= 1'b0;
    end else if (output_free) begin
      valid_q <= head_request != '0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (output_free) begin
      rsp_payload <= selected_payload;
    end
  end

endmodule
