# Clock tree report

set level $::env(CLOCK_TREE_LEVEL)
set corner $::env(CLOCK_TREE_CORNER)
set mode $::env(CLOCK_TREE_MODE)
set session "$level $corner $mode"
set report_file $::env(CLOCK_TREE_REPORT)
set misses {}
file delete -force $report_file

proc miss {message} {
  puts "clock tree: FAIL $message"
  lappend ::misses $message
}

# Write what was measured, then stop with the verdict
proc finish {lines} {
  set report [open $::report_file w]
  foreach line $lines {
    puts $report $line
  }
  foreach message $::misses {
    puts $report "miss $message"
  }
  if {[llength $::misses]} {
    puts $report "result FAIL"
    close $report
    puts "clock tree: $::session FAIL, see $::report_file"
    exit 1
  }
  puts $report "result PASS"
  close $report
  puts "clock tree: $::session PASS"
  exit 0
}

# Check the inputs
set inputs [concat $::env(CORNER_LIBS) [list $::env(LAYOUT_ODB) $::env(LAYOUT_SPEF) $::env(LAYOUT_SDC)]]
foreach path $inputs {
  if {![file readable $path]} {
    miss "$path is missing"
  }
}
if {[llength $misses]} {
  finish {}
}

# Read one corner
puts "clock tree: $session reading [llength $::env(CORNER_LIBS)] libraries"
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
puts "clock tree: $session reading $::env(LAYOUT_ODB)"
read_db $::env(LAYOUT_ODB)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
puts "clock tree: $session reading $::env(LAYOUT_SDC)"
read_sdc $::env(LAYOUT_SDC)
puts "clock tree: $session reading $::env(LAYOUT_SPEF)"
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]

# Find the clock path slew limits as read
set constraints_copy [file rootname $report_file].sdc
write_sdc $constraints_copy
set slew_limits {}
set sdc_text [open $constraints_copy]
foreach line [split [read $sdc_text] "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {^set_max_transition\s.*?(-?[0-9.]+(?:e-?[0-9]+)?)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> value names]} {
    miss "unparsed clock path slew limit: $line"
    continue
  }
  foreach name $names {
    if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
      dict set slew_limits $name $value
    }
  }
}
close $sdc_text

proc figure {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    miss "unparsed $property '$value' at [get_full_name $object]"
    return 0.0
  }
  return $value
}

proc carries {pin clock_name} {
  expr {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]}
}

proc is_register {instance} {
  expr {[get_property $instance is_sequential] && ![get_property $instance is_clock_gate]
        && ![get_property $instance is_memory] && ![get_property $instance is_macro]}
}

# Trace a clock from its sources through buffers, inverters, gates and muxes.
# Each sink comes back with the number of inverters above it, so that the
# active edge is read at its pin.
proc trace_tree {clock} {
  set clock_name [get_name $clock]
  set tree {}
  set sinks {}
  set macros {}
  set data_loads 0
  set visited {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list [get_nets -of_objects $source] 0 0]
    lappend tree $source
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions gated
    set queue [lrange $queue 1 end]
    if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![carries $pin $clock_name]} {
        continue
      }
      lappend tree $pin
      set instance [$pin instance]
      if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
        dict set macros $pin [list $inversions $gated]
      } elseif {[is_register $instance]} {
        if {[get_property $pin is_clock]} {
          dict set sinks $pin $inversions
        } else {
          incr data_loads
        }
      } else {
        set next $inversions
        if {[get_property $instance is_inverter]} {
          incr next
        }
        set next_gated [expr {$gated || [get_property $instance is_clock_gate]}]
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          if {[carries $output $clock_name]} {
            lappend tree $output
            lappend queue [list [get_nets -of_objects $output] $next $next_gated]
          }
        }
      }
    }
  }
  list $tree $sinks $macros $data_loads
}

# Take the latency midway between the early and late arrival, so that the
# SDC's symmetric 5% derates cancel and the figure is the tree's own.
proc latency {pin inversions edge_time} {
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  set early [figure $pin arrival_min_$edge]
  set late [figure $pin arrival_max_$edge]
  expr {($early + $late) / 2.0 - $edge_time}
}

# List the drivers that the extraction leaves out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ .*drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} {
    miss "unparsed parasitic annotation line: $line"
    continue
  }
  dict set unannotated $driver 1
}

set skew_percent [expr {[info exists ::env(CLOCK_TREE_SKEW_PERCENT)] ? $::env(CLOCK_TREE_SKEW_PERCENT) : 5}]
set skew_ceilings [expr {[info exists ::env(CLOCK_TREE_SKEW_PS)] ? $::env(CLOCK_TREE_SKEW_PS) : {}}]
set gated_limit [expr {[info exists ::env(CLOCK_TREE_GATED_MACRO_PS)] ? $::env(CLOCK_TREE_GATED_MACRO_PS) : ""}]
set worst_count 3
set lines {}

foreach clock_name $::env(CLOCK_TREE_CLOCKS) {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    miss "$clock_name is not defined by $::env(LAYOUT_SDC)"
    continue
  }
  set misses_before [llength $misses]
  set period [figure $clock period]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]

  # Trace the tree
  puts "clock tree: $session tracing $clock_name"
  lassign [trace_tree $clock] tree sinks macros data_loads
  if {![dict size $sinks]} {
    miss "$clock_name has no sinks"
    continue
  }

  # Check that every net of the tree is extracted
  foreach pin $tree {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      miss "$clock_name tree net at [get_full_name $pin] has no parasitics"
    }
  }

  # Hold the trace to the timer's own register list
  set timed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_register [$pin instance]]} {
      dict set timed $pin 1
    }
  }
  set outside 0
  foreach pin [dict keys $timed] {
    if {![dict exists $sinks $pin]} {
      incr outside
    }
  }
  if {$outside} {
    miss "$outside registers on $clock_name lie outside the traced tree"
  }

  # Measure the insertion delay at every register
  set arrivals {}
  dict for {pin inversions} $sinks {
    lappend arrivals [list [latency $pin $inversions $edge_time] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  # Judge the skew
  set skew_limit [expr {$period * $skew_percent / 100.0}]
  if {[dict exists $skew_ceilings $clock_name]} {
    set skew_limit [expr {min($skew_limit, [dict get $skew_ceilings $clock_name])}]
  }
  if {$skew > $skew_limit} {
    miss [format "%s skew %.1f ps is above %.1f ps" $clock_name $skew $skew_limit]
  }

  # Measure the slew at every pin of the tree
  set slews {}
  foreach pin $tree {
    lappend slews [list [figure $pin slew_max] [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set slew_worst [lindex $slews 0 0]
  if {[dict exists $slew_limits $clock_name]} {
    set slew_limit [dict get $slew_limits $clock_name]
    set slew_text [format "%.1f" $slew_limit]
    set over 0
    foreach slew $slews {
      if {[lindex $slew 0] > $slew_limit} {
        incr over
      }
    }
    if {$over} {
      miss [format "%s clock slew %.1f ps at %s is above %.1f ps (%d pins over)" \
        $clock_name $slew_worst [lindex $slews 0 1] $slew_limit $over]
    }
  } else {
    set slew_text none
    puts "clock tree: $session $clock_name clock slew is not limited by the SDC"
  }

  set verdict [expr {[llength $misses] > $misses_before ? "FAIL" : "PASS"}]
  set line [format "clock %s %s %s %s sinks %d latency %.1f %.1f %.1f skew %.1f limit %.1f slew %.1f limit %s %s" \
    $level $corner $mode $clock_name [llength $arrivals] $earliest $mean $latest $skew $skew_limit \
    $slew_worst $slew_text $verdict]
  puts "clock tree: $line"
  lappend lines $line

  # Name the extremes
  foreach arrival [lrange $arrivals 0 [expr {$worst_count - 1}]] {
    lappend lines [format "  earliest %.1f ps %s" {*}$arrival]
  }
  foreach arrival [lreverse [lrange $arrivals end-[expr {$worst_count - 1}] end]] {
    lappend lines [format "  latest %.1f ps %s" {*}$arrival]
  }
  lappend lines [format "  tree pins %d, worst slew %.1f ps at %s" [llength $tree] $slew_worst [lindex $slews 0 1]]
  if {$slew_text eq "none"} {
    lappend lines "  clock slew is not limited by the SDC"
  }
  if {[dict size $macros]} {
    set macro_arrivals [lsort -real [lmap {pin entry} $macros {latency $pin [lindex $entry 0] $edge_time}]]
    lappend lines [format "  macro clock pins %d, latency %.1f to %.1f ps" \
      [dict size $macros] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
  }

  # Judge each gated macro clock pin against the registers' mean
  set gated_arrivals {}
  dict for {pin entry} $macros {
    lassign $entry inversions gated
    if {$gated} {
      lappend gated_arrivals [list [expr {[latency $pin $inversions $edge_time] - $mean}] [get_full_name $pin]]
    }
  }
  if {[llength $gated_arrivals]} {
    set gated_arrivals [lsort -real -index 0 $gated_arrivals]
    set offset_low [lindex $gated_arrivals 0 0]
    set offset_high [lindex $gated_arrivals end 0]
    if {$gated_limit eq ""} {
      lappend lines [format "  gated macro clock pins %d, %+.1f to %+.1f ps from the mean, not limited" \
        [llength $gated_arrivals] $offset_low $offset_high]
    } else {
      lappend lines [format "  gated macro clock pins %d, %+.1f to %+.1f ps from the mean, limit %.1f ps" \
        [llength $gated_arrivals] $offset_low $offset_high $gated_limit]
      foreach arrival $gated_arrivals {
        if {abs([lindex $arrival 0]) > $gated_limit} {
          miss [format "%s gated macro clock pin %s is %+.1f ps from the registers' mean, limit %.1f ps" \
            $clock_name [lindex $arrival 1] [lindex $arrival 0] $gated_limit]
        }
      }
    }
  }
  if {$data_loads} {
    lappend lines "  register data pins on the clock $data_loads"
  }
}

finish $lines
