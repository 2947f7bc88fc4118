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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"
