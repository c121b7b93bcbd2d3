include = "signoff/ipe_slice.limits.toml"
design = "designs/ipe_slice.json"

# trial layout, edited from the release's routed level on spare cells alone
[vars]
trial = "build/spare_trial/ipe_slice"

[files]
synth = "build/synth/ipe_slice/synth.v"
def = "$trial/6_final.def"

# the release's cells, fill, ports, pins, outline and clock tree stay as they are
[frozen]
start = "build/pnr/ipe_slice/results/asap7/ipe_slice/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# Bloom level banks
[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

# fence key banks
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

# macro models, simulated as written
[[mutants.keep]]
module = "fakeram_256x64"
reason = "macro model, not design logic: read in two states, its test of address and write enable against x becomes a test against 0 and clears the array at every access of even parity"

[[mutants.keep]]
module = "fakeram_256x128"
reason = "macro model, not design logic: read in two states, its test of address and write enable against x becomes a test against 0 and clears the array at every access of even parity"

[[mode]]
name = "func"
sdc = ["constraints/ipe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipe_slice_shift.sdc"]

# spine budgets at the slice boundary, a third of the period each way
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.238]
output_ns = [0.0, 0.238]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 45

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 45

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"
