# Clock tree finish

# The tree is built: keep the spare flops from repair again
source [file join $::env(IPE_SCRIPTS_DIR) spare_cells.tcl]
ipe_spare_keep_flops 1

# Read the constraints again so that port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(IPE_FLOW_SDC)

# Free scan_en in the layout's own timing so that hold repair covers the shift
# paths too; sign-off times each mode with its own case analysis
unset_case_analysis [get_ports scan_en]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival of the registers, RAMs left out
proc registers_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if { [get_property [get_property $pin instance] is_macro] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $sum / $count }]
}

# Driver instance of a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hang each RAM's clock gate on the tree net, the gate's own leaf or up to two
# levels above it, where its gated clock pin comes nearest the registers' mean.
# The gate adds about one buffer's delay, so on its own leaf the RAM's clock
# would lag the registers that it exchanges data with.
set mean [registers_mean]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set gate [net_driver [[$inst findITerm clk] getNet]]
  if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
    utl::error FLW 931 "RAM [$inst getName] is not clocked from its own clock gate."
  }
  set gate_clock [$gate findITerm CLK]
  set leaf_net [$gate_clock getNet]
  set leaf [net_driver $leaf_net]
  if { $leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]] } {
    utl::error FLW 933 "Clock gate [$gate getName] of RAM [$inst getName] is not on a buffer of the tree."
  }
  set candidates [list $leaf_net]
  set driver $leaf
  while { [llength $candidates] < 3 && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] } {
    set net [[$driver findITerm A] getNet]
    lappend candidates $net
    set driver [net_driver $net]
  }
  set ram_pin [get_pins [$inst getName]/clk]
  set best ""
  set best_offset 1e9
  foreach net $candidates {
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
    set offset [expr { [get_property $ram_pin arrival_max_rise] - $mean }]
    puts [format "clock tree: %s on %s, %+.1f ps from the registers' mean" [$gate getName] [$net getName] $offset]
    if { abs($offset) < abs($best_offset) } {
      set best $net
      set best_offset $offset
    }
  }
  $gate_clock disconnect
  $gate_clock connect $best
  estimate_parasitics -placement
  puts [format "clock tree: %s gated by %s on %s, %+.1f ps from the registers' mean" [$inst getName] \
    [$gate getName] [$best getName] $best_offset]
}

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
puts "clock tree setup: wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts "clock tree hold: wns [sta::format_time [sta::worst_slack_cmd min] 3]"

# Compare the gated RAM clock pins with the registers' mean
set mean [registers_mean]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name == clk"] {
  puts [format "clock tree: %s arrives at %.1f ps, registers' mean %.1f ps" [get_property $pin full_name] \
    [get_property $pin arrival_max_rise] $mean]
}
