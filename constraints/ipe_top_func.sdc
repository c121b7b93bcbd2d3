# ipe_top functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 714 [get_ports clk]

# AXI4-Lite clock
# The divider sits outside the block, in phase with clk, so the port carries
# a clock generated from clk and the paths between the two clocks are timed.
create_generated_clock -name axi_clk -divide_by 2 -source [get_ports clk] [get_ports axi_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# skew between the two clock pins
# The chip may bring axi_clk to its pin up to 40 ps before or 20 ps after clk.
# An early axi_clk costs the core-to-AXI setup and the AXI-to-core hold, and a
# late one the other two, so each pair of clocks carries that part of the
# window on top of the common uncertainty.
set axi_clk_early 40
set axi_clk_late 20
set_clock_uncertainty -from core_clk -to axi_clk -setup [expr {21 + $axi_clk_early}]
set_clock_uncertainty -from core_clk -to axi_clk -hold [expr {10 + $axi_clk_late}]
set_clock_uncertainty -from axi_clk -to core_clk -setup [expr {21 + $axi_clk_late}]
set_clock_uncertainty -from axi_clk -to core_clk -hold [expr {10 + $axi_clk_early}]

# test controls
# Functional operation holds scan_mode at 0, which selects clk and axi_clk at
# both clock muxes and keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]
# Functional operation holds scan_en at 0, so every scan flop loads D and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
if {![info exists ::ipe_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports {lookup_ready result_valid result_data[*] scan_out[*]}]
set_load 10 [get_ports {fill_ready s_axi_*}]

# lookup port
set lookup_inputs [get_ports {lookup_valid lookup_key[*] lookup_tag[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 285 $lookup_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $lookup_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 285 [get_ports lookup_ready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports lookup_ready]

# result port
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 355 [get_ports result_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports result_ready]
set_output_delay {*}[at_mean_arrival core_clk] -max 355 $result_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $result_outputs

# fill port
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 390 $fill_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $fill_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 390 [get_ports fill_ready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports fill_ready]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}[at_mean_arrival axi_clk] -max 640 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 640 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_outputs

# scan chain ports
# The test ports keep the project's own budget of 150 ps in this mode.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 150 $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 150 $scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $scan_outputs
# scan_in reaches only the scan inputs of scan flops, in the top and in the
# slices, and scan_en holds every one of them on its functional input in this
# mode, so no register samples it. The shift mode times these paths.
set_false_path -from $scan_inputs
# scan_out carries the last flop of each chain, which no receiver samples
# while scan_mode is 0. The shift mode times these paths.
set_false_path -to $scan_outputs

# scan clock port
# scan_clk is asynchronous to clk, and scan_mode holds both clock muxes on clk
# and axi_clk in this mode, so scan_clk reaches only their deselected inputs.
# It is bounded to one core period from the pin, like the reset pins, instead
# of taking an input delay that made the timer check the muxes as clock gates.
set_max_delay 714 -ignore_clock_latency -from [get_ports scan_clk]
# The deselected mux input changes no clock, so scan_clk has no hold requirement.
set_false_path -hold -from [get_ports scan_clk]

# asynchronous resets
# Each reset pin is asynchronous and ends at its two-stage synchronizer, so it
# is bounded to one core period from the pin instead of a clock edge.
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# The synchronizer's first stage may sample the pin in either cycle, so the
# asynchronous reset pins have no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The reorder macro has a typical view only, so it carries a 10% derate in
# place of the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
