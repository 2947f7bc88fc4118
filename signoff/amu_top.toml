include = "signoff/amu_top.limits.toml"
design = "designs/amu_top.json"
patience = 3

[files]
synth = "build/amu_top/synth/amu_top.v"
def = "build/amu_top/final/amu_top.def"
gds = "build/amu_top/final/amu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/amu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "amu_bank"
lef = "build/amu_bank/abstract/amu_bank.lef"
gds = "build/amu_bank/final/amu_bank.gds"
lib = { slow = "build/amu_bank/abstract/amu_bank_slow.lib", typical = "build/amu_bank/abstract/amu_bank_typical.lib", fast = "build/amu_bank/abstract/amu_bank_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
reason = "the reset input is asynchronous to fab_clk and passes a two-stage synchronizer on both edges"

[[inserted]]
hold = { scan_en = 0, "u_bank0/scan_in[0]" = 0, "u_bank0/scan_in[1]" = 0, "u_bank0/scan_in[2]" = 0, "u_bank0/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan; the stitch puts the top's own segment ahead of bank 0, so bank 0's scan inputs, which the RTL ties to the ports and which only scan shift reads, are held for the functional comparison"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize*", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the interface specification ignores the byte address bits and the transfer size, only the high bit of the transfer type tells an active transfer, and no writable register is wider than 16 bits"

# Supply bumps on M9, the same points as flow/amu_top/bumps.txt, which the grid is built to
[power]
sources.VDD = [["M9", 12.8, 23.3], ["M9", 12.8, 63.3], ["M9", 12.8, 103.3], ["M9", 12.8, 143.3], ["M9", 12.8, 183.3], ["M9", 12.8, 223.3], ["M9", 12.8, 263.3], ["M9", 12.8, 303.3], ["M9", 12.8, 343.3], ["M9", 92.8, 23.3], ["M9", 92.8, 63.3], ["M9", 92.8, 103.3], ["M9", 92.8, 143.3], ["M9", 92.8, 183.3], ["M9", 92.8, 223.3], ["M9", 92.8, 263.3], ["M9", 92.8, 303.3], ["M9", 92.8, 343.3], ["M9", 172.8, 23.3], ["M9", 172.8, 63.3], ["M9", 172.8, 103.3], ["M9", 172.8, 143.3], ["M9", 172.8, 183.3], ["M9", 172.8, 223.3], ["M9", 172.8, 263.3], ["M9", 172.8, 303.3], ["M9", 172.8, 343.3], ["M9", 252.8, 23.3], ["M9", 252.8, 63.3], ["M9", 252.8, 103.3], ["M9", 252.8, 143.3], ["M9", 252.8, 183.3], ["M9", 252.8, 223.3], ["M9", 252.8, 263.3], ["M9", 252.8, 303.3], ["M9", 252.8, 343.3], ["M9", 332.8, 23.3], ["M9", 332.8, 63.3], ["M9", 332.8, 103.3], ["M9", 332.8, 143.3], ["M9", 332.8, 183.3], ["M9", 332.8, 223.3], ["M9", 332.8, 263.3], ["M9", 332.8, 303.3], ["M9", 332.8, 343.3]]
sources.VSS = [["M9", 52.8, 23.3], ["M9", 52.8, 63.3], ["M9", 52.8, 103.3], ["M9", 52.8, 143.3], ["M9", 52.8, 183.3], ["M9", 52.8, 223.3], ["M9", 52.8, 263.3], ["M9", 52.8, 303.3], ["M9", 52.8, 343.3], ["M9", 132.8, 23.3], ["M9", 132.8, 63.3], ["M9", 132.8, 103.3], ["M9", 132.8, 143.3], ["M9", 132.8, 183.3], ["M9", 132.8, 223.3], ["M9", 132.8, 263.3], ["M9", 132.8, 303.3], ["M9", 132.8, 343.3], ["M9", 212.8, 23.3], ["M9", 212.8, 63.3], ["M9", 212.8, 103.3], ["M9", 212.8, 143.3], ["M9", 212.8, 183.3], ["M9", 212.8, 223.3], ["M9", 212.8, 263.3], ["M9", 212.8, 303.3], ["M9", 212.8, 343.3], ["M9", 292.8, 23.3], ["M9", 292.8, 63.3], ["M9", 292.8, 103.3], ["M9", 292.8, 143.3], ["M9", 292.8, 183.3], ["M9", 292.8, 223.3], ["M9", 292.8, 263.3], ["M9", 292.8, 303.3], ["M9", 292.8, 343.3], ["M9", 372.8, 23.3], ["M9", 372.8, 63.3], ["M9", 372.8, 103.3], ["M9", 372.8, 143.3], ["M9", 372.8, 183.3], ["M9", 372.8, 223.3], ["M9", 372.8, 263.3], ["M9", 372.8, 303.3], ["M9", 372.8, 343.3]]
