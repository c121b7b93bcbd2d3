# Timing of a spare edit file, estimated before routing or measured after it

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set level [$block getName]
set ::clock_tree_built 1

# Read the routed constraints with this corner's library in the driving cells
set stream [open $::env(ECO_SDC)]
set constraints [read $stream]
close $stream
set corner_sdc [file join $::env(ECO_WORK) constraints_$::env(ECO_CORNER).sdc]
set stream [open $corner_sdc w]
puts -nonewline $stream [string map [list _SS_nldm_ _$::env(ECO_CORNER)_nldm_] $constraints]
close $stream
read_sdc $corner_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
puts "spare estimate: $level at $::env(ECO_CORNER), edits [expr { $::env(ECO_EDITS) eq {} ? {none, routed} : $::env(ECO_EDITS) }]"

# Apply the edits without routing, and give each touched net a lumped wire of its
# pins' half perimeter at the signal layers' capacitance, since the extracted
# parasitics cover none of the new branches
if { $::env(ECO_EDITS) ne "" } {
  source [file join [file dirname [info script]] spare_eco_edits.tcl]
  lassign [ipe_apply_spare_edits $block $level $::env(ECO_EDITS)] touched edited_insts held_insts held_nets
  set wire_cap [expr { $::env(ECO_WIRE_CAP) }]
  set dbu [$block getDbUnitsPerMicron]
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu) }]
    set_load [expr { $span * $wire_cap }] [get_nets $name]
    puts [format "spare estimate: net %-20s span %7.2f um wire %6.2f fF" $name $span [expr { $span * $wire_cap }]]
  }
}

# Report each endpoint that the edits reach
foreach endpoint $::env(ECO_ENDPOINTS) {
  foreach delay {max min} {
    puts "spare estimate: $delay to $endpoint"
    report_checks -path_delay $delay -to [get_pins -quiet $endpoint] -format full_clock_expanded \
      -fields {capacitance slew input_pins} -digits 1
  }
}
foreach endpoint $::env(ECO_PORTS) {
  foreach delay {max min} {
    puts "spare estimate: $delay to port $endpoint"
    report_checks -path_delay $delay -to [get_ports $endpoint] -format full_clock_expanded \
      -fields {capacitance slew input_pins} -digits 1
  }
}
foreach through $::env(ECO_THROUGH) {
  puts "spare estimate: max through $through"
  report_checks -path_delay max -through [get_pins $through] -format full_clock_expanded \
    -fields {capacitance slew input_pins} -digits 1
}
