# First functional ECO of the routed top, for laypnr

# Load both corners and the release 1.0 layout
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
set block [ord::get_db_block]

# Extract the routed wires and give them to the timer at every corner
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
proc annotate {} {
  extract_parasitics {*}$::extract_args
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
  read_spef -name routed $::env(ECO_SPEF)
}
annotate

# Time both modes, shift on scenes of its own
set_mode func
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene slow_shift -mode shift -liberty $::env(SLOW_LIBS) -spef routed
define_scene fast_shift -mode shift -liberty $::env(FAST_LIBS) -spef routed
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
set_signoff_aim -plain

proc report_slack { label } {
  foreach mode {func shift} {
    set_mode $mode
    puts "eco1: $label, $mode setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  }
  set_mode func
}
report_slack before

# Note the filler masters; the update takes the fillers out
set filler_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match FILLER* [$inst getName]] && [lsearch $filler_masters $master] < 0 } {
    lappend filler_masters $master
  }
}

# Fix every cell of the start in place. Fillers stay free, so that a new cell
# can take their sites.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if { ![string match FILLER* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}

# Take on the new netlist: its registers carry the layout's scan connections,
# so only the changed logic differs. New cells are placed, repaired where the
# change cost slack, and routed globally.
update_layout -extract_args $extract_args -setup_margin $::env(ECO_SETUP_MARGIN) $::env(ECO_NETLIST)
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_status [$inst getName]] } {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts "eco1: [llength $added] cells added"
foreach line $added {
  puts "eco1: added $line"
}

# Route the changed nets
detailed_route -droute_time_limit 1800 -output_drc $::env(ECO_DRC)
set markers 0
if { [file exists $::env(ECO_DRC)] } {
  set report [open $::env(ECO_DRC)]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco1: $markers router violations"
annotate
report_slack after
foreach mode {func shift} {
  set_mode $mode
  report_checks -path_delay min -format end -group_path_count 5
  report_checks -path_delay max -format end -group_path_count 5
}
set_mode func

# Fill the rows again; fillers are named by their site, so the untouched ones
# come back under their start names
filler_placement $filler_masters

# Give the start cells their placement status back
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] } {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
global_connect
check_placement
write_db $::env(ECO_OUT)
