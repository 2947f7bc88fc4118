// Reset from an unknown state
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 160;
  localparam int ENTRY_EDGES = 4;
  localparam int READY_EDGES = 8;
  localparam int RESPONSE_EDGES = 20;
  localparam logic [31:0] ID_VALUE = 32'h414D_5502;

  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [3:0]   req_valid = '0;
  wire  [3:0]   req_ready;
  logic [34:0]  req_header [4];
  logic [127:0] req_operand [4];
  wire  [3:0]   rsp_valid;
  logic [3:0]   rsp_ready = '1;
  wire  [80:0]  rsp_payload [4];
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [3:0]   scan_out;

  int edges = 0;
  bit released = 1'b0;
  int unknown_cycles = 0;
  string first_unknown = "";
  int failures = 0;

  initial begin
    for (int port = 0; port < 4; port++) begin
      req_header[port] = '0;
      req_operand[port] = '0;
    end
  end

  amu_top u_dut (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .req0_valid    (req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_header   (req_header[0]),
    .req0_operand  (req_operand[0]),
    .req1_valid    (req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_header   (req_header[1]),
    .req1_operand  (req_operand[1]),
    .req2_valid    (req_valid[2]),
    .req2_ready    (req_ready[2]),
    .req2_header   (req_header[2]),
    .req2_operand  (req_operand[2]),
    .req3_valid    (req_valid[3]),
    .req3_ready    (req_ready[3]),
    .req3_header   (req_header[3]),
    .req3_operand  (req_operand[3]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_ready    (rsp_ready[0]),
    .rsp0_payload  (rsp_payload[0]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_ready    (rsp_ready[1]),
    .rsp1_payload  (rsp_payload[1]),
    .rsp2_valid    (rsp_valid[2]),
    .rsp2_ready    (rsp_ready[2]),
    .rsp2_payload  (rsp_payload[2]),
    .rsp3_valid    (rsp_valid[3]),
    .rsp3_ready    (rsp_ready[3]),
    .rsp3_payload  (rsp_payload[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out)
  );

  always #0.5555 fab_clk = ~fab_clk;

  always @(posedge fab_clk) edges++;

  function automatic string unknown_controls();
    string names = "";
    for (int port = 0; port < 4; port++) begin
      if ($isunknown(req_ready[port])) names = {names, $sformatf(" req%0d_ready", port)};
      if ($isunknown(rsp_valid[port])) names = {names, $sformatf(" rsp%0d_valid", port)};
    end
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
    return names;
  endfunction

  task automatic report(bit ok, string item, string detail);
    if (ok) begin
      $display("PASS  %s: %s", item, detail);
    end else begin
      failures++;
      $error("FAIL  %s: %s", item, detail);
    end
  endtask

  // Watch the control outputs after reset, half a cycle after each edge
  always @(negedge fab_clk) begin
    string names;
    if (released) begin
      names = unknown_controls();
      if (names != "") begin
        if (unknown_cycles == 0) first_unknown = $sformatf("first at edge %0d:%s", edges, names);
        unknown_cycles++;
      end
    end
  end

  task automatic reset_phase();
    string names;
    int wrong = 0;
    string first_wrong = "";
    $display("reset-xcheck: fab_rst_n low for %0d cycles from an unknown state", RESET_CYCLES);
    repeat (RESET_CYCLES) begin
      @(negedge fab_clk);
      if (edges >= ENTRY_EDGES) begin
        names = unknown_controls();
        if (names == "" && (req_ready != 4'b0 || rsp_valid != 4'b0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
          names = $sformatf(" ready %b valid %b hreadyout %b hresp %b", req_ready, rsp_valid, ahb_hreadyout, ahb_hresp);
        end
        if (names != "") begin
          if (wrong == 0) first_wrong = $sformatf("first at edge %0d:%s", edges, names);
          wrong++;
        end
      end
    end
    report(wrong == 0, "in reset",
           wrong == 0 ? $sformatf("control outputs known and idle from edge %0d to %0d", ENTRY_EDGES, edges)
                      : $sformatf("%0d cycles unknown or not idle, %s", wrong, first_wrong));
    fab_rst_n = 1'b1;
    released = 1'b1;
  endtask

  task automatic ready_phase();
    int start = edges;
    while (req_ready !== 4'b1111 && edges - start < READY_EDGES) @(negedge fab_clk);
    report(req_ready === 4'b1111, "ready",
           $sformatf("req_ready %b at %0d edges after fab_rst_n rose", req_ready, edges - start));
  endtask

  task automatic request_phase();
    int start;
    logic [80:0] payload;
    bit seen = 1'b0;

    // FetchAdd of 64 bits at offset 0 (bank 0) from host 0, tag 0x15
    req_header[0] = {3'd0, 2'd1, 4'd0, 10'h015, 16'h0000};
    req_operand[0] = 128'd5;
    req_valid[0] = 1'b1;
    start = edges;
    @(posedge fab_clk);
    while (req_ready[0] !== 1'b1 && edges - start < READY_EDGES) @(posedge fab_clk);
    if (req_ready[0] !== 1'b1) begin
      @(negedge fab_clk);
      req_valid[0] = 1'b0;
      report(1'b0, "request", $sformatf("req0_ready %b for %0d edges", req_ready[0], READY_EDGES));
      return;
    end
    start = edges;
    @(negedge fab_clk);
    req_valid[0] = 1'b0;
    $display("reset-xcheck: request accepted at edge %0d", start);

    while (!seen && edges - start < RESPONSE_EDGES) begin
      @(negedge fab_clk);
      if (rsp_valid[0] === 1'b1) begin
        seen = 1'b1;
        payload = rsp_payload[0];
      end
    end
    if (!seen) begin
      report(1'b0, "request", $sformatf("no response on port 0 within %0d edges", RESPONSE_EDGES));
    end else if ($isunknown(payload)) begin
      report(1'b0, "request", $sformatf("response at edge %0d with unknown payload %h", edges, payload));
    end else begin
      report(payload[80:78] == 3'd0 && payload[77:74] == 4'd0 && payload[73:64] == 10'h015 && payload[63:0] == 64'd0,
             "request", $sformatf("response %0d edges after the request, status %0d, tag %h, value %h",
                                  edges - start, payload[80:78], payload[73:64], payload[63:0]));
    end
    @(negedge fab_clk);
  endtask

  task automatic ahb_phase();
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    report(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_hrdata === ID_VALUE, "ahb read",
           $sformatf("ID reads %h with hreadyout %b and hresp %b", ahb_hrdata, ahb_hreadyout, ahb_hresp));
    @(negedge fab_clk);
  endtask

  initial begin
    reset_phase();
    ready_phase();
    request_phase();
    ahb_phase();
    repeat (4) @(negedge fab_clk);
    report(unknown_cycles == 0, "after reset",
           unknown_cycles == 0 ? $sformatf("control outputs known for %0d cycles", edges - RESET_CYCLES)
                               : $sformatf("%0d cycles with unknown control outputs, %s", unknown_cycles, first_unknown));
    $display("reset-xcheck: testbench done, %0d of its items failed", failures);
    $finish;
  end

  initial begin
    #(1.111 * (RESET_CYCLES + 200));
    $fatal(1, "FAIL  time-out: the testbench did not finish");
  end

endmodule
