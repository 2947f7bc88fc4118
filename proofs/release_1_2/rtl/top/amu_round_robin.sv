// Round-robin arbiter

module amu_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             fab_clk,
  input  logic             reset_active,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;

  // Pick the lowest request above the last winner, else the lowest overall
  always_comb begin
    masked_request = request & priority_mask;
    if (masked_request != '0) begin
      grant = masked_request & (~masked_request + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  // Move priority past the winner
  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
