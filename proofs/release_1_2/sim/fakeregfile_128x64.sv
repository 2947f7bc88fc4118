// Register file macro model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] rows [128];

  // Write masked bits
  always_ff @(posedge wclk) begin
    if ((wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (int row = 0; row < 128; row++) begin
        rows[row] <= 'x;
      end
    end else if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read registered
  // A read of the row written at the same edge returns X, so any use of it shows up in simulation.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'bx) begin
      rdata_out <= 'x;
    end else if (ren_in && wen_in !== 1'b0 && waddr_in == raddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

endmodule
