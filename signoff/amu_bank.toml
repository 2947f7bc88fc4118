include = "signoff/amu_bank.limits.toml"
design = "designs/amu_bank.json"

[files]
synth = "build/amu_bank/synth/amu_bank.v"
def = "build/amu_bank/final/amu_bank.def"
gds = "build/amu_bank/final/amu_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/amu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/amu_regfile_monitor.sv", "sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

# Port budgets of the bank, the project's own, set again once from flat timing at 1.000 ns
# (see the constraints)
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [-0.025, 0.2]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["req_*"]
modes = ["func", "shift"]
input_ns = [-0.025, 0.22]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func", "shift"]
input_ns = [-0.025, 0.7]

[[timing.port]]
name = ["rsp_valid", "rsp_payload*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.56]
