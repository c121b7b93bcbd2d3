# Top timing ECO on the routed layout, for laypnr

# Load both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
set ::clock_tree_built 1

# Extract the routed wires and give them to the timer at every corner. The
# extraction alone does not annotate the timer.
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
proc annotate {} {
  extract_parasitics {*}$::extract_args
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
  read_spef -name routed $::env(ECO_SPEF)
}
annotate

# Time the functional mode on the first two scenes
set_mode func
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Time the shift mode on scenes of its own, so that the repair also covers the
# scan_clk paths through the clock muxes, which the flow's single mode leaves out
set_mode shift
define_scene slow_shift -mode shift -liberty $::env(SLOW_LIBS) -spef routed
define_scene fast_shift -mode shift -liberty $::env(FAST_LIBS) -spef routed
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func

# Read timing as the sign-off does, from tables on one extraction of the routed wires
set_signoff_aim -plain

# Let the repair buffer the wide nets to far slice pins where their slew is over
# the pin's limit. The layout keeps them whole until routing.
foreach net [[ord::get_db_block] getNets] {
  if { [string match *_cross [$net getName]] } {
    $net setDoNotTouch 0
  }
}

# Note the filler masters, then free their sites for new cells
set filler_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match FILLER* [$inst getName]] && [lsearch $filler_masters $master] < 0 } {
    lappend filler_masters $master
  }
}
puts "eco: filler masters $filler_masters"
remove_fillers

# Report the starting point
foreach mode {func shift} {
  set_mode $mode
  puts "eco: before, $mode setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}
set_mode func

# Repair on extracted wires, route the changes and extract again
repair_routed_timing -rounds 4 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extract_args -route_args {-droute_time_limit 1800}

# Pad the hold ends that the repair leaves, mostly fill port bits whose register
# input also lies on a setup-critical path. The delay cells go before the pin of
# the hold path nearest its end whose own setup slack can pay for them.
proc hold_paths { margin } {
  set paths {}
  foreach {mode scene} {func fast shift fast_shift} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -corner $scene -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      if { [get_property [get_property $path endpoint] is_port] } {
        continue
      }
      lappend paths [list [get_property $path slack] [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]]
    }
  }
  set_mode func
  return $paths
}

annotate
set hold_margin $::env(ECO_HOLD_MARGIN)
set pad_cell BUFx2_ASAP7_75t_R
global_route -start_incremental
set padded 0
set padded_pins {}
set unpadded {}
foreach path [hold_paths $hold_margin] {
  lassign $path slack pins
  set needed [expr { int(ceil(($hold_margin - $slack) / 12.0)) }]
  set chosen ""
  set cells 0
  foreach name [lreverse $pins] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" || [get_property $pin direction] ne "input" } {
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if { $setup_slack eq "" } {
      continue
    }
    set affordable [expr { min($needed, int(floor($setup_slack / 30.0))) }]
    if { $affordable > $cells } {
      set chosen $pin
      set cells $affordable
    }
    if { $cells == $needed } {
      break
    }
  }
  if { $chosen eq "" } {
    puts "eco: [lindex $pins end] hold [format %.1f $slack] ps, no pin on the path with setup slack to pad"
    lappend unpadded $path
    continue
  }
  if { [get_full_name $chosen] in $padded_pins } {
    continue
  }
  lappend padded_pins [get_full_name $chosen]
  set net [[sta::sta_to_db_pin $chosen] getNet]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  for {set index 0} {$index < $cells} {incr index} {
    insert_buffer -buffer_cell $pad_cell -load_pins $chosen -buffer_name hold_pad -net_name hold_pad_net
    incr padded
  }
}
puts "eco: $padded delay cells at hold ends"

# Slow the cells of the hold paths that no delay cell could pay for, one
# threshold step at a time from the path's end, where the cell's own setup
# slack pays for the step. A flavor of the same cell keeps its footprint and
# its wires.
proc slower_flavor { master } {
  if { [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] } {
    return ""
  }
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor] } {
    return ""
  }
  set slower "${stem}[dict get {SL L L R} $flavor]"
  foreach pattern $::env(ECO_DONT_USE) {
    if { [string match $pattern $slower] } {
      return ""
    }
  }
  return $slower
}

proc hold_slack { pin_name } {
  set worst ""
  foreach mode {func shift} {
    set_mode $mode
    set slack [get_property [get_pins $pin_name] slack_min]
    if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  set_mode func
  return $worst
}

set swapped 0
foreach path $unpadded {
  lassign $path slack pins
  set end_pin [lindex $pins end]
  foreach name [lreverse [lrange $pins 0 end-1]] {
    if { [hold_slack $end_pin] >= $hold_margin } {
      break
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" || [get_property $pin direction] ne "input" } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set slower [slower_flavor [[$inst getMaster] getName]]
    set setup_slack [get_property $pin slack_max]
    if { $slower eq "" || $setup_slack eq "" || $setup_slack < 8.0 } {
      continue
    }
    replace_cell [$inst getName] $slower
    incr swapped
    puts "eco: [$inst getName] to $slower for $end_pin, hold now [format %.1f [hold_slack $end_pin]] ps"
  }
}
puts "eco: $swapped cells slowed by one threshold step at hold ends"

# Space out every net that the repair left spanning the die between the bands,
# over the channel between the slices, where no repeater can stand. Such a net
# of 400 um reached its load at the slew limit. A wider wire only added to its
# capacitance, so the rule doubles the spacing on M7 alone to cut the coupling.
create_ndr -name span_m7 -spacing {M7 0.128}
set rule [[ord::get_db_block] findNonDefaultRule span_m7]
set span_limit [expr { 200 * [[ord::get_db_block] getDbUnitsPerMicron] }]
set widened 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span < $span_limit } {
    continue
  }
  $net setNonDefaultRule $rule
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr widened
}
puts "eco: $widened nets over 200 um given double M7 spacing"
detailed_placement
global_route -end_incremental
detailed_route -droute_time_limit 1800
annotate

# Report the result in both modes
foreach mode {func shift} {
  set_mode $mode
  puts "eco: after, $mode setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  report_checks -path_delay min -format end -group_path_count 5
  report_checks -path_delay max -format end -group_path_count 5
}
set_mode func

# Fill the rows again and save
filler_placement $filler_masters
global_connect
check_placement
write_db $::env(ECO_OUT)
