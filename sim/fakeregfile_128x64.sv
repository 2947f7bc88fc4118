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
  int          macro;

  initial macro = amu_regfile_monitor::enrol($sformatf("%m"));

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

  // Check every clock edge against the fabric clock
  // A gated clock can start high at time 0, before any edge of the fabric clock, so that instant is not judged.
  function automatic void check_clock(string pin);
    if ($realtime == 0.0) return;
    amu_regfile_monitor::clock_edges[macro]++;
    if ($realtime != amu_regfile_monitor::clock_rise) begin
      amu_regfile_monitor::faults.push_back($sformatf("%s: %s clock rose at %0.3f ns, the fabric clock last rose at %0.3f ns",
                                                      amu_regfile_monitor::paths[macro], pin, $realtime,
                                                      amu_regfile_monitor::clock_rise));
    end
  endfunction

  always @(posedge rclk) check_clock("read");

  always @(posedge wclk) check_clock("write");

  // Publish writes to a watched macro
  always @(posedge wclk) begin
    if ($realtime > 0.0 && wen_in === 1'b1 && amu_regfile_monitor::watched[macro]) begin
      amu_regfile_monitor::writes.push_back('{macro, waddr_in, wdata_in, wmask_in});
    end
  end

endmodule
