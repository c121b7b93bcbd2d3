# Clock power of the unused spare flops

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)
read_spef $::env(LAYOUT_SPEF)

# Gather the spare flops
set spares [get_cells -regexp {spare_c[0-9]+_flop(_[0-9]+)?}]
if { [llength $spares] == 0 } {
  error "spare power: the layout has no spare flops"
}

# Take the clock's toggle rate from the constraints: two edges a period
set period [get_property [get_clocks core_clk] period]
set frequency [expr { 1.0e12 / $period }]
set voltage [expr { [lindex $::env(POWER_VOLTAGE) 0] }]

# Internal power of the flops themselves, with every pin but the clock held. The
# hold is given as a density, because an activity is scaled by the fastest
# clock's period, which a generated clock leaves at 0 until timing is updated.
foreach pin {D SE SI QN} {
  set_power_activity -pins [get_pins -of_objects $spares -filter "name == $pin"] -density 0.0 -duty 0.0
}
report_power -instances $spares -digits 9 > $::env(POWER_REPORT)
set internal 0.0
set in_table 0
foreach line [split [exec cat $::env(POWER_REPORT)] "\n"] {
  if { [regexp {^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+spare_c\d+_flop} $line -> int switch leak total] } {
    set internal [expr { $internal + $int }]
    incr in_table
  }
}
if { $in_table != [llength $spares] } {
  error "spare power: read $in_table of [llength $spares] flops from the power report"
}

# Pin load that the flops add to the clock leaves, with each flop's share of its
# leaf's wire, switched twice a period
set load 0.0
set wire 0.0
foreach spare $spares {
  set clock_pin [get_lib_pins */[get_property $spare ref_name]/CLK]
  set load [expr { $load + [get_property $clock_pin capacitance] }]
  set leaf [get_nets -of_objects [get_pins [get_full_name $spare]/CLK]]
  set leaf_name [get_full_name $leaf]
  sta::with_output_to_variable report "report_net -digits 4 $leaf_name"
  # a range gives the least and the most; take the most
  if { ![regexp {Wire capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $report -> leaf_wire leaf_wire_max] ||
       ![regexp {Number of loads: (\d+)} $report -> leaf_loads] } {
    error "spare power: no wire capacitance or load count for $leaf_name"
  }
  if { $leaf_wire_max ne "" } {
    set leaf_wire $leaf_wire_max
  }
  set wire [expr { $wire + $leaf_wire / $leaf_loads }]
}
set switching [expr { ($load + $wire) * 1e-15 * $voltage * $voltage * $frequency }]

puts [format "spare power: %d flops at %.0f MHz and %.2f V" [llength $spares] [expr { $frequency / 1e6 }] $voltage]
puts [format "spare power: internal %.2f uW, clock pins %.2f fF and leaf wire share %.2f fF, switching %.2f uW" \
  [expr { $internal * 1e6 }] $load $wire [expr { $switching * 1e6 }]]
puts [format "spare power: %.3f uW a flop" [expr { ($internal + $switching) * 1e6 / [llength $spares] }]]
