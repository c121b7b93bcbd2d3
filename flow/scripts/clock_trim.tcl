# Top clock trim on the routed layout
#
# The tree step balances each group of registers at its tap with delay cells, on
# placement estimates and on the mean of the slow and the fast corner. On the
# routed wires the groups then spread more than the clock tree report's 30 ps
# allows (37.4 ps at SS and 30.5 ps at FF on top 72). This stage sets each
# group's mean at SS on the routed wires by swapping the threshold voltage of
# its delay cells: BUFx4f in SLVT, LVT and RVT share one footprint and one pin
# shape, so no wire changes. A swap adds mostly slow-corner delay, about 2.7 ps
# at SS for each ps at FF, so the groups are placed in a window at each corner
# at once: a group early at FF rises further at SS where the SS window has room.

# The stage runs in three sessions of one corner each, since the clock tree report
# reads each corner alone: TRIM_STEP fast measures the groups at FF, slow trims at
# SS with the fast figures in hand, and check measures the result at FF.
set step $::env(TRIM_STEP)
set corner [dict get {fast fast slow slow check fast} $step]
foreach lib $::env(TRIM_LIBS) {
  read_liberty $lib
}
read_db [expr { $step eq "check" ? $::env(TRIM_OUT) : $::env(TRIM_IN) }]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if { $step eq "fast" } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(TRIM_SPEF)
}
read_spef $::env(TRIM_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set flavors {BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R}
set masters [lmap name $flavors { [ord::get_db] findMaster $name }]
foreach name $flavors master $masters {
  if { $master eq "NULL" } {
    utl::error FLW 941 "No master $name for the clock trim."
  }
}
# Slow-corner step of each swap up one flavor, as a delay cell between the trunk
# and a tap gave them on top 72's routed wires: SLVT to LVT about 4.2 ps, LVT to
# RVT about 10 ps. The fast corner takes about 0.37 ps for each ps at SS.
set steps {4.2 10.0}
set fast_share 0.37

# Registers below a tree net, through the tree's buffers and clock gates
proc tree_sinks { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master] } {
      lappend pins {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif { [string match ICG* $master] } {
      lappend pins {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The slice's registers arrive their own mean insertion after its clock pin
proc slice_insertion { corner } {
  set path $::env(SLICE_VIEWS)/ipe_slice_$corner.insertion
  if { ![file exists $path] } {
    utl::error FLW 942 "$path is missing: write the slice's views first."
  }
  set stream [open $path]
  set value [string trim [read $stream]]
  close $stream
  return $value
}
set slice_offset [slice_insertion $corner]

# Each group: its tap, its delay cells from the tap back to the trunk, its sinks
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match clock_tap_* $name] } {
    continue
  }
  set cells {}
  set net [[$inst findITerm A] getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match clock_delay_* [$driver getName]] } {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  set sinks [tree_sinks [[$inst findITerm Y] getNet]]
  if { [llength $sinks] == 0 } {
    utl::error FLW 943 "$name has no sinks."
  }
  set first [[sta::sta_to_db_pin [lindex $sinks 0]] getInst]
  set slice [expr { [llength $sinks] == 1 && [[$first getMaster] getType] eq "BLOCK"
    && [string match u_slice* [$first getName]] }]
  dict set groups $name [dict create cells $cells sinks $sinks slice $slice]
}
if { [dict size $groups] == 0 } {
  utl::error FLW 944 "No clock taps to trim."
}

# Arrivals of a group's sinks at this session's corner, each midway between its
# early and late arrival as the clock tree report takes it: the mean, the least
# and the greatest
proc group_arrivals { group } {
  set times {}
  foreach pin [dict get $group sinks] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { $late eq "" || $early eq "" } {
      utl::error FLW 945 "[get_full_name $pin] has no clock arrival."
    }
    lappend times [expr { ($late + $early) / 2 }]
  }
  if { [dict get $group slice] } {
    set times [lmap value $times { expr { $value + $::slice_offset } }]
  }
  return [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc measure_all {} {
  set arrivals [dict create]
  dict for {name group} $::groups {
    dict set arrivals $name [group_arrivals $group]
  }
  return $arrivals
}

# Spread of the top's own registers at each corner; the slices are judged by their
# own report
proc spread { arrivals } {
  set low_slow 1e9
  set high_slow -1e9
  set low_fast 1e9
  set high_fast -1e9
  dict for {name arrival} $arrivals {
    if { [dict get $::groups $name slice] } {
      continue
    }
    lassign $arrival mean_slow mean_fast min_slow max_slow min_fast max_fast
    set low_slow [expr { min($low_slow, $min_slow) }]
    set high_slow [expr { max($high_slow, $max_slow) }]
    set low_fast [expr { min($low_fast, $min_fast) }]
    set high_fast [expr { max($high_fast, $max_fast) }]
  }
  return [list [expr { $high_slow - $low_slow }] [expr { $high_fast - $low_fast }]]
}

proc flavor_of { inst } {
  return [lsearch -exact $::flavors [[$inst getMaster] getName]]
}

proc set_flavor { inst level } {
  $inst setDoNotTouch 0
  replace_cell [$inst getName] [lindex $::flavors $level]
  $inst setDoNotTouch 1
}

# Room a group has to rise at SS, by the nominal steps
proc headroom { group } {
  set room 0.0
  foreach inst [dict get $group cells] {
    set level [flavor_of $inst]
    if { $level < 0 } {
      continue
    }
    for { set step $level } { $step < 2 } { incr step } {
      set room [expr { $room + [lindex $::steps $step] }]
    }
  }
  return $room
}

# Spread of one corner's figures over the top's own registers
proc corner_spread { arrivals } {
  set low 1e9
  set high -1e9
  dict for {name arrival} $arrivals {
    if { ![dict get $::groups $name slice] } {
      lassign $arrival mean least greatest
      set low [expr { min($low, $least) }]
      set high [expr { max($high, $greatest) }]
    }
  }
  return [expr { $high - $low }]
}

# The fast session writes its figures for the slow one
if { $step eq "fast" } {
  set measured [measure_all]
  set stream [open $::env(TRIM_FAST) w]
  dict for {name arrival} $measured {
    puts $stream [list $name {*}$arrival]
  }
  close $stream
  puts [format "clock trim: FF spread %.1f ps before the trim" [corner_spread $measured]]
  exit
}

# The check session measures the trimmed layout at FF and adds it to the report
if { $step eq "check" } {
  set measured [measure_all]
  set stream [open $::env(TRIM_REPORT) a]
  puts $stream [format "spread of the top's registers at FF as measured after the trim %.1f ps" [corner_spread $measured]]
  close $stream
  puts [format "clock trim: FF spread %.1f ps after the trim, measured" [corner_spread $measured]]
  exit
}

# Slow session: the fast figures as measured before the trim, and at each round
# as predicted from each group's rise at SS
set fast_before [dict create]
set stream [open $::env(TRIM_FAST)]
foreach line [split [string trim [read $stream]] "\n"] {
  dict set fast_before [lindex $line 0] [lrange $line 1 3]
}
close $stream
if { [dict size $fast_before] != [dict size $groups] } {
  utl::error FLW 947 "$::env(TRIM_FAST) holds [dict size $fast_before] groups, the layout [dict size $groups]."
}
set slow_before [measure_all]

proc combine { slow } {
  set arrivals [dict create]
  dict for {name figures} $slow {
    lassign $figures mean_slow min_slow max_slow
    lassign [dict get $::fast_before $name] mean_fast min_fast max_fast
    set rise [expr { ($mean_slow - [lindex [dict get $::slow_before $name] 0]) * $::fast_share }]
    dict set arrivals $name [list $mean_slow [expr { $mean_fast + $rise }] $min_slow $max_slow \
      [expr { $min_fast + $rise }] [expr { $max_fast + $rise }]]
  }
  return $arrivals
}

set before [combine $slow_before]
lassign [spread $before] skew_slow skew_fast
puts [format "clock trim: before, spread %.1f ps at SS and %.1f ps at FF" $skew_slow $skew_fast]

# Choose each group's rise at SS. For a spread W, a group fits windows that start
# at A at SS and at B at FF if some rise r within its headroom puts its registers
# in [A, A + W] at SS and, rising by fast_share r, in [B, B + W] at FF. The least W
# for which windows fit every group of the top's registers is found by bisection
# over a grid of A and B; each group then aims at the middle of its interval.
proc rise_interval { arrival room low_slow low_fast width } {
  lassign $arrival mean_slow mean_fast min_slow max_slow min_fast max_fast
  set low [expr { max(0.0, $low_slow - $min_slow, ($low_fast - $min_fast) / $::fast_share) }]
  set high [expr { min($room, $low_slow + $width - $max_slow, ($low_fast + $width - $max_fast) / $::fast_share) }]
  return [list $low $high]
}

proc fit_windows { arrivals rooms width } {
  set slow_lows {}
  set fast_lows {}
  dict for {name arrival} $arrivals {
    if { [dict get $::groups $name slice] } {
      continue
    }
    lappend slow_lows [lindex $arrival 2]
    lappend fast_lows [lindex $arrival 4]
  }
  set slow_start [tcl::mathfunc::min {*}$slow_lows]
  set slow_end [expr { [tcl::mathfunc::max {*}$slow_lows] + 40.0 }]
  set fast_start [tcl::mathfunc::min {*}$fast_lows]
  set fast_end [expr { [tcl::mathfunc::max {*}$fast_lows] + 20.0 }]
  for { set low_slow $slow_start } { $low_slow <= $slow_end } { set low_slow [expr { $low_slow + 0.5 }] } {
    for { set low_fast $fast_start } { $low_fast <= $fast_end } { set low_fast [expr { $low_fast + 0.5 }] } {
      set fits 1
      set rises [dict create]
      dict for {name arrival} $arrivals {
        if { [dict get $::groups $name slice] } {
          continue
        }
        lassign [rise_interval $arrival [dict get $rooms $name] $low_slow $low_fast $width] low high
        if { $low > $high } {
          set fits 0
          break
        }
        dict set rises $name [expr { ($low + $high) / 2 }]
      }
      if { $fits } {
        return [list $low_slow $low_fast $rises]
      }
    }
  }
  return {}
}

set rooms [dict create]
dict for {name group} $groups {
  dict set rooms $name [headroom $group]
}
set narrow 0.0
set wide 60.0
set fit [fit_windows $before $rooms $wide]
if { [llength $fit] == 0 } {
  utl::error FLW 946 "No windows of $wide ps fit the clock groups."
}
while { $wide - $narrow > 0.25 } {
  set width [expr { ($narrow + $wide) / 2 }]
  set trial [fit_windows $before $rooms $width]
  if { [llength $trial] } {
    set wide $width
    set fit $trial
  } else {
    set narrow $width
  }
}
lassign $fit low_slow low_fast rises
puts [format "clock trim: windows of %.1f ps from %.1f ps at SS and %.1f ps at FF" $wide $low_slow $low_fast]

# Each group's aim at SS; the slices aim at the mean of the top's aims, so that
# the paths across their pins keep their balance
set aims [dict create]
set total 0.0
dict for {name rise} $rises {
  set aim [expr { [lindex [dict get $before $name] 0] + $rise }]
  dict set aims $name $aim
  set total [expr { $total + $aim }]
}
set slice_aim [expr { $total / [dict size $rises] }]
dict for {name group} $groups {
  if { [dict get $group slice] } {
    dict set aims $name $slice_aim
  }
}
puts [format "clock trim: slices aim at %.1f ps at SS" $slice_aim]

# Move each group towards the target, measuring again after each round. A group
# far below it takes several SLVT cells to RVT at once; near it, the one swap
# whose nominal step comes nearest the remaining error, or none. A group above
# the target comes down where it has raised cells.
proc move_group { name error } {
  set cells [dict get $::groups $name cells]
  lassign $::steps low high
  set full [expr { $low + $high }]
  if { $error >= $full } {
    set count [expr { int($error / $full) }]
    set swaps 0
    foreach inst [lreverse $cells] {
      if { $swaps < $count && [flavor_of $inst] == 0 } {
        set_flavor $inst 2
        incr swaps
      }
    }
    if { $swaps > 0 } {
      dict set ::directions $name 1
      return $swaps
    }
  }
  # Candidate moves: {step from to}
  set best_step 0.0
  set best_move {}
  foreach move [list [list $low 0 1] [list $high 1 2] [list $full 0 2] [list -$low 1 0] [list -$high 2 1]] {
    lassign $move step from to
    if { abs($error - $step) >= abs($error - $best_step) } {
      continue
    }
    foreach inst [lreverse $cells] {
      if { [flavor_of $inst] == $from } {
        set best_step $step
        set best_move [list $inst $to]
        break
      }
    }
  }
  if { [llength $best_move] == 0 } {
    return 0
  }
  # A group that would turn back has passed the target within one step: it stays
  set direction [expr { $best_step > 0 ? 1 : -1 }]
  if { [dict exists $::directions $name] && [dict get $::directions $name] != $direction } {
    return 0
  }
  dict set ::directions $name $direction
  set_flavor {*}$best_move
  return 1
}
set ::directions [dict create]

set arrivals $before
for { set round 0 } { $round < 12 } { incr round } {
  set swaps 0
  dict for {name group} $groups {
    set error [expr { [dict get $aims $name] - [lindex [dict get $arrivals $name] 0] }]
    incr swaps [move_group $name $error]
  }
  set arrivals [combine [measure_all]]
  lassign [spread $arrivals] skew_slow skew_fast
  puts [format "clock trim: round %d, %d swaps, spread %.1f ps at SS and %.1f ps at FF predicted" $round $swaps $skew_slow $skew_fast]
  if { $swaps == 0 } {
    break
  }
}

# Report each group and the cells of each flavor
set report [open $::env(TRIM_REPORT) w]
puts $report "# clock trim of the routed top, written by flow/scripts/clock_trim.tcl"
puts $report [format "windows of %.1f ps from %.1f ps at SS and %.1f ps at FF" $wide $low_slow $low_fast]
puts $report "arrivals midway between early and late; FF after the trim predicted"
puts $report [format "%-64s %5s %5s %5s %8s %8s %8s %8s %8s" group SLVT LVT RVT "SS aim" "SS ps" "FF ps" "SS was" "FF was"]
set totals {0 0 0}
dict for {name group} $groups {
  set counts {0 0 0}
  foreach inst [dict get $group cells] {
    set level [flavor_of $inst]
    if { $level >= 0 } {
      lset counts $level [expr { [lindex $counts $level] + 1 }]
      lset totals $level [expr { [lindex $totals $level] + 1 }]
    }
  }
  lassign [dict get $arrivals $name] mean_slow mean_fast
  lassign [dict get $before $name] was_slow was_fast
  puts $report [format "%-64s %5d %5d %5d %8.1f %8.1f %8.1f %8.1f %8.1f" $name {*}$counts [dict get $aims $name] $mean_slow $mean_fast $was_slow $was_fast]
}
lassign [spread $before] was_slow was_fast
lassign [spread $arrivals] skew_slow skew_fast
puts $report [format "delay cells SLVT %d LVT %d RVT %d" {*}$totals]
puts $report [format "spread of the top's registers %.1f ps at SS (was %.1f), %.1f ps at FF predicted (was %.1f)" \
  $skew_slow $was_slow $skew_fast $was_fast]
close $report
puts [format "clock trim: delay cells SLVT %d LVT %d RVT %d" {*}$totals]
puts [format "clock trim: after, spread %.1f ps at SS and %.1f ps at FF predicted" $skew_slow $skew_fast]

write_db $::env(TRIM_OUT)
