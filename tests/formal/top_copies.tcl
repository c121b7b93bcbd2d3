# Copy registers of the top's clock gates

yosys -import

# Kit cells of the reset and clock muxes, and the clock gate as a box
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty -lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -ignore_miss_func $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty -ignore_miss_func $kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz

# Read the slice and the reorder bank as boxes, then the top
set slice_files {}
set top_files {}
foreach file [lsort [glob rtl/*.sv]] {
  if {[regexp {ipe_(slice|bloom|engine|fence)} $file]} {
    lappend slice_files $file
  } elseif {$file ne "rtl/ipe_pkg.sv"} {
    lappend top_files $file
  }
}
puts "top copies: reading [llength $top_files] top files"
read_slang --top ipe_slice rtl/ipe_pkg.sv {*}$slice_files rtl/ipe_fill_decode.sv rtl/ipe_reset_sync.sv \
  rtl/ipe_clock_gate.sv sram/fakeram_256x64.sv sram/fakeram_256x128.sv
blackbox ipe_slice
read_slang --top fakeregfile_128x64 sram/fakeregfile_128x64.sv
blackbox fakeregfile_128x64
read_slang --top ipe_top rtl/ipe_pkg.sv {*}$top_files
hierarchy -top ipe_top
yosys proc
flatten

# Cut the boxes, so that slice outputs and bank data are free in every cycle.
# The gates go too, and the copies that fed only them are kept.
setattr -set keep 1 w:*valid_copy_q w:u_run_bounds.reset_copy_n
delete t:fakeregfile_128x64 t:ipe_slice t:ICGx2_ASAP7_75t_R
opt_clean

# Prove each copy equal to its original from the fifth cycle on, after four
# cycles of rst_n low from any state, in functional mode
set pairs {
  {u_dispatch.valid_copy_q[0] u_hash.valid_q}
  {u_dispatch.valid_copy_q[1] u_hash.valid_q}
  {u_dispatch.valid_copy_q[2] u_hash.valid_q}
  {u_dispatch.valid_copy_q[3] u_hash.valid_q}
  {g_spine[0].u_request_second.g_copy.valid_copy_q g_spine[0].u_request_first.out_valid_q}
  {g_spine[1].u_request_second.g_copy.valid_copy_q g_spine[1].u_request_first.out_valid_q}
  {g_spine[2].u_request_second.g_copy.valid_copy_q g_spine[2].u_request_first.out_valid_q}
  {g_spine[3].u_request_second.g_copy.valid_copy_q g_spine[3].u_request_first.out_valid_q}
  {u_run_bounds.reset_copy_n south_rst_n}
}
set arguments {-tempinduct -verify -seq 4 -maxsteps 12 -set scan_mode 0 -set scan_en 0}
for {set step 1} {$step <= 4} {incr step} {
  lappend arguments -set-at $step rst_n 0
}
foreach pair $pairs {
  lassign $pair copy original
  puts "top copies: $copy against $original"
  lappend arguments -prove "\\$copy" "\\$original"
}
sat {*}$arguments
puts "top copies: PASS, each of [llength $pairs] copy registers equals its original in every cycle after reset"
