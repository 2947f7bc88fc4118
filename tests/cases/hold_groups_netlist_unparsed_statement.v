// Bank whose netlist joins two nets with an assign, which the reader does not take
module amu_bank (fab_clk, scan_in, scan_out);
 input fab_clk;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire net1;
 wire net2;
 wire net3;

 SDFHx1_ASAP7_75t_L \link_valid$_SDFF_PPN_  (.CLK(fab_clk),
    .QN(net1),
    .D(net1),
    .SE(scan_in[1]),
    .SI(scan_in[0]));
 HB1xp67_ASAP7_75t_L hold1 (.A(net1),
    .Y(net2));
 assign net3 = net2;
 SDFHx1_ASAP7_75t_L \b1_valid$_SDFF_PPN_  (.CLK(fab_clk),
    .QN(scan_out[0]),
    .D(net3),
    .SE(scan_in[1]),
    .SI(net3));
endmodule
