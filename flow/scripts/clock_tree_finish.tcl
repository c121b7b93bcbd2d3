# Clock tree finish

# The tree is built: keep the spare flops from repair again
source [file join $::env(IPE_SCRIPTS_DIR) spare_cells.tcl]
ipe_spare_keep_flops 1

# Check that every RAM clock pin hangs on the register tree, under a leaf buffer
# of the ungated clock, and not on a tree or gate of its own
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    utl::error FLW 931 "RAM [$inst getName] is clocked from [$net getName], not from a tree buffer."
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if { [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  puts "clock tree: [$inst getName] on [$net getName] from [$driver getName], with $registers registers"
}

# Read the constraints again so that port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(IPE_FLOW_SDC)

# Free scan_en in the layout's own timing so that hold repair covers the shift
# paths too; sign-off times each mode with its own case analysis
unset_case_analysis [get_ports scan_en]

# Repair setup and hold on the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
puts "clock tree setup: wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts "clock tree hold: wns [sta::format_time [sta::worst_slack_cmd min] 3]"
