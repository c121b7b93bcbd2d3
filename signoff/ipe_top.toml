include = ["signoff/ipe_top.limits.toml", "signoff/ipe_top_bumps.toml"]
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

# synthesis in build/synth, layout in build/pnr
[files]
synth = "build/synth/ipe_top/synth.v"
def = "build/pnr/ipe_top/results/asap7/ipe_top/base/6_final.def"
gds = "build/pnr/ipe_top/results/asap7/ipe_top/base/6_final.gds"

# slice, hardened once and placed four times; views from the slice's layout build
[[macro]]
name = "ipe_slice"
lef = "build/pnr/ipe_slice/results/asap7/ipe_slice/base/ipe_slice.lef"
gds = "build/pnr/ipe_slice/results/asap7/ipe_slice/base/6_final.gds"
lib = { slow = "build/pnr/ipe_slice/results/asap7/ipe_slice/base/ipe_slice_slow.lib", typical = "build/pnr/ipe_slice/results/asap7/ipe_slice/base/ipe_slice_typical.lib", fast = "build/pnr/ipe_slice/results/asap7/ipe_slice/base/ipe_slice_fast.lib" }

# Bloom level banks inside the slice
[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

# fence key banks inside the slice
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

# reorder buffer banks
[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

# macro models, simulated as written
[[mutants.keep]]
module = "fakeram_256x64"
reason = "macro model, not design logic: read in two states, its test of address and write enable against x becomes a test against 0 and clears the array at every access of even parity"

[[mutants.keep]]
module = "fakeram_256x128"
reason = "macro model, not design logic: read in two states, its test of address and write enable against x becomes a test against 0 and clears the array at every access of even parity"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "macro model, not design logic: read in two states, its test of address and write enable against x becomes a test against 0 and clears the array at every access of even parity"

# test ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clock and asynchronous reset pins in functional mode
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/ipe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipe_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "ipe_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches the chains after global placement, with a segment of top flops ahead of each slice chain input; those inputs reach only the slices' scan flops, which scan_en holds on their functional inputs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, ends at its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI4-Lite reset pin, asynchronous, ends at its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift the pins drive the reset nets directly and are timed against scan_clk"

# Bump feed points, generated from the routed grid in signoff/ipe_top_bumps.toml
[power]
mode = "func"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a top chain passes from the AXI4-Lite clock to the core clock, opened by the launching flop's clock"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the register map ignores write data outside the base and count fields (bits 15:10 and 31:25)"

[[allow]]
what = "constant_output"
names = ["result_data[30]", "result_data[31]", "result_data[50]", "result_data[51]", "result_data[52]", "result_data[53]", "result_data[54]", "result_data[55]", "result_data[56]", "result_data[57]", "result_data[58]", "result_data[59]", "result_data[60]", "result_data[61]", "result_data[62]", "result_data[63]", "s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[11]", "s_axi_rdata[12]", "s_axi_rdata[13]", "s_axi_rdata[14]", "s_axi_rdata[15]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "reserved bits of the result word and of every register, and the low bit of the AXI responses, which OKAY and SLVERR both leave at 0"
