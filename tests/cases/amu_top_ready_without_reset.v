// Top whose req0_ready comes from a flop without reset
module amu_top (fab_clk, fab_rst_n,
  req0_valid, req0_ready, req0_header, req0_operand, req1_valid, req1_ready, req1_header, req1_operand,
  req2_valid, req2_ready, req2_header, req2_operand, req3_valid, req3_ready, req3_header, req3_operand,
  rsp0_valid, rsp0_ready, rsp0_payload, rsp1_valid, rsp1_ready, rsp1_payload,
  rsp2_valid, rsp2_ready, rsp2_payload, rsp3_valid, rsp3_ready, rsp3_payload,
  ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hrdata,
  ahb_hreadyout, ahb_hresp, scan_en, scan_in, scan_out);
  input fab_clk;
  input fab_rst_n;
  input req0_valid;
  output req0_ready;
  input [34:0] req0_header;
  input [127:0] req0_operand;
  input req1_valid;
  output req1_ready;
  input [34:0] req1_header;
  input [127:0] req1_operand;
  input req2_valid;
  output req2_ready;
  input [34:0] req2_header;
  input [127:0] req2_operand;
  input req3_valid;
  output req3_ready;
  input [34:0] req3_header;
  input [127:0] req3_operand;
  output rsp0_valid;
  input rsp0_ready;
  output [80:0] rsp0_payload;
  output rsp1_valid;
  input rsp1_ready;
  output [80:0] rsp1_payload;
  output rsp2_valid;
  input rsp2_ready;
  output [80:0] rsp2_payload;
  output rsp3_valid;
  input rsp3_ready;
  output [80:0] rsp3_payload;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire reset_seen_n;
  wire ready;
  wire toggle_n;

  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(fab_clk), .D(fab_rst_n), .QN(reset_seen_n));
  INVx1_ASAP7_75t_L ready_inv (.A(reset_seen_n), .Y(ready));
  DFFHQNx1_ASAP7_75t_L toggle_reg (.CLK(fab_clk), .D(toggle_n), .QN(toggle_n));

  assign req0_ready = toggle_n & ready;
  assign req1_ready = ready;
  assign req2_ready = ready;
  assign req3_ready = ready;
  assign rsp0_valid = 1'b0;
  assign rsp1_valid = 1'b0;
  assign rsp2_valid = 1'b0;
  assign rsp3_valid = 1'b0;
  assign rsp0_payload = 81'b0;
  assign rsp1_payload = 81'b0;
  assign rsp2_payload = 81'b0;
  assign rsp3_payload = 81'b0;
  assign ahb_hrdata = 32'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign scan_out = 4'b0;
endmodule
