# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set max_length 1000
set band_height 8.0

# Flops whose clock reaches one of these ports belong to that port's domain
set ::ipe_test_ports {scan_clk scan_mode scan_en}

# Synchronizer first stages, which must not end a chain
set ::ipe_sync_patterns {*reset_sync* *slice_reset*}

# Spare flops, which stay on the level's own chains, where the spare check and a
# metal-only change expect a scan flop or a scan_out port after each of them
set ::ipe_spare_flop_pattern spare_c*_flop*

proc clock_root { net depth } {
  global ipe_test_ports
  if { $depth > 24 } {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] ni $ipe_test_ports } {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^ICG} $master_name] } {
      set inputs [list [$inst findITerm CLK]]
    } elseif { [regexp {^(DFF|SDF|DLL|DHL)} $master_name] } {
      return ""
    } else {
      set inputs [$inst getITerms]
    }
    foreach input $inputs {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        set root [clock_root [$input getNet] [expr { $depth + 1 }]]
        if { $root != "" } {
          return $root
        }
      }
    }
  }
  return ""
}

# Find the chain ports that nothing drives yet, and those wired straight to a
# hard block's chain input
set free_inputs {}
set block_inputs [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    set net [$bterm getNet]
    set loads {}
    if { $net != "NULL" } {
      set loads [$net getITerms]
    }
    if { [llength $loads] == 0 } {
      lappend free_inputs $index
      continue
    }
    foreach iterm $loads {
      if { [[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner] } {
        if { [llength $loads] != 1 } {
          utl::error FLW 926 "scan_in\[$index\] reaches [llength $loads] pins, so a segment cannot lead it into [[$iterm getInst] getName]."
        }
        dict set block_inputs $index [list $iterm $inner]
      }
    }
  }
}
set free_inputs [lsort -integer $free_inputs]
set chain_count [llength $free_inputs]
if { $chain_count == 0 } {
  utl::error FLW 921 "No free scan_in port for the chains."
}

# Read the block chains' lengths, which the floorplan takes from the block's final netlist
set block_lengths [dict create]
if { [dict size $block_inputs] > 0 } {
  source $::env(IPE_FLOORPLAN)
  if { ![info exists fp_block_chains] } {
    utl::error FLW 927 "The floorplan gives no chain lengths of the hard blocks."
  }
  dict for {port entry} $block_inputs {
    lassign $entry iterm inner
    set master [[[$iterm getInst] getMaster] getName]
    if { ![dict exists $fp_block_chains $master $inner] } {
      utl::error FLW 928 "The floorplan gives no length of chain $inner of $master."
    }
    dict set block_lengths $port [dict get $fp_block_chains $master $inner]
  }
}

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root ""
  if { $clock_net != "NULL" } {
    set root [clock_root $clock_net 0]
  }
  if { $root == "" } {
    utl::error FLW 922 "Scan flop [$inst getName] has no clock from a port."
  }
  dict lappend domains $root $inst
}
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
  puts "scan stitch: domain $root, [llength $flops] flops"
}

# Order each domain along bands of rows, west to east and back
proc snake_order { flops band } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row_band [expr { int($y / ($band * $dbu)) }]
    set key [expr { $row_band % 2 ? -$x : $x }]
    lappend keyed [list $row_band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc is_sync_stage { inst } {
  global ipe_sync_patterns
  foreach pattern $ipe_sync_patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Registers that take a data port through at most two gates, or drive one
# through at most one buffer. Their port budgets leave no room for a segment,
# whose hops are longer than a chain's own and draw its flops along the path.
proc is_port_register { inst } {
  set pending [list [list [[$inst findITerm D] getNet] 2]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net depth
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { ![string match scan_* [$bterm getName]] && [$bterm getIoType] eq "INPUT" } {
        return 1
      }
    }
    if { $depth == 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if { ![$iterm isOutputSignal] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$driver getMaster] getName]] } {
        continue
      }
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] } {
          lappend pending [list [$input getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  set output [[$inst findITerm QN] getNet]
  if { $output == "NULL" } {
    return 0
  }
  set nets [list $output]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] } {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { ![string match scan_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" } {
        return 1
      }
    }
  }
  return 0
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Cut the flops and the block chains into chains of equal length at the ports
set chain_ports [lsort -integer [concat $free_inputs [dict keys $block_inputs]]]
set total_at_ports [expr { $total + [tcl::mathop::+ 0 {*}[dict values $block_lengths]] }]
set port_count [llength $chain_ports]
set port_length [dict create]
for { set i 0 } { $i < $port_count } { incr i } {
  set length [expr { ($i + 1) * $total_at_ports / $port_count - $i * $total_at_ports / $port_count }]
  if { $length > $max_length } {
    utl::error FLW 925 "Chain [lindex $chain_ports $i] has $length flops, over $max_length."
  }
  dict set port_length [lindex $chain_ports $i] $length
}

# Manhattan distance from a point to the path that runs from start along y, then
# along x to the end, and how far along the path its nearest point lies
proc path_distance { px py start end } {
  lassign $start sx sy
  lassign $end ex ey
  set low [expr { min($sy, $ey) }]
  set high [expr { max($sy, $ey) }]
  set near_y [expr { min(max($py, $low), $high) }]
  set down [expr { abs($px - $sx) + abs($py - $near_y) }]
  set left [expr { min($sx, $ex) }]
  set right [expr { max($sx, $ex) }]
  set near_x [expr { min(max($px, $left), $right) }]
  set across [expr { abs($py - $ey) + abs($px - $near_x) }]
  if { $down < $across } {
    return [list $down [expr { abs($near_y - $sy) }]]
  }
  return [list $across [expr { abs($ey - $sy) + abs($near_x - $sx) }]]
}

# Give each block chain a segment of the block's clock domain ahead of it, of
# flops taken near the path from the chain ports to the block's chain input, so
# that the segment follows that path in short steps and no scan wire crosses the
# die. Synchronizer stages, spare flops and port registers are left to the
# level's own chains.
set segments [dict create]
if { [dict size $block_inputs] > 0 } {
  lassign $fp_west_pins west_low west_high
  set dbu [$block getDbUnitsPerMicron]
  set start [list [expr { round([lindex $fp_die 0] * $dbu) }] [expr { round(($west_low + $west_high) / 2 * $dbu) }]]

  set block_ports [dict create]
  set block_domain [dict create]
  dict for {port entry} $block_inputs {
    lassign $entry iterm inner
    set inst [$iterm getInst]
    set name [$inst getName]
    set segment_length [expr { [dict get $port_length $port] - [dict get $block_lengths $port] }]
    if { $segment_length < 0 } {
      utl::error FLW 929 "Chain $inner of $name is longer than the [dict get $port_length $port] flops of a chain at the ports."
    }
    dict set segments $port [list]
    dict lappend block_ports $name $port
    if { ![dict exists $block_domain $name] } {
      set clock_pins [get_lib_pins -quiet [[$inst getMaster] getName]/*]
      set roots {}
      foreach lib_pin $clock_pins {
        if { [get_property $lib_pin is_clock] } {
          set clock_iterm [$inst findITerm [get_property $lib_pin name]]
          if { $clock_iterm != "NULL" && [$clock_iterm getNet] != "NULL" } {
            lappend roots [clock_root [$clock_iterm getNet] 0]
          }
        }
      }
      set roots [lsort -unique $roots]
      if { [llength $roots] != 1 || ![dict exists $domains [lindex $roots 0]] } {
        utl::error FLW 930 "Block $name has clock [join $roots {, }], not one domain of this level's flops."
      }
      dict set block_domain $name [lindex $roots 0]
    }
  }

  # Run each block's path to its chain input farthest from the ports, and spread
  # each segment's flops evenly along the path to its own chain input
  set targets {}
  set candidates [dict create]
  set port_registers [dict create]
  dict for {name ports} $block_ports {
    set block_end ""
    foreach port $ports {
      set pin [lrange [[lindex [dict get $block_inputs $port] 0] getAvgXY] 1 2]
      set reach [expr { abs([lindex $pin 0] - [lindex $start 0]) + abs([lindex $pin 1] - [lindex $start 1]) }]
      if { $block_end eq "" || $reach > $block_reach } {
        set block_end $pin
        set block_reach $reach
      }
    }
    foreach port $ports {
      set pin [lrange [[lindex [dict get $block_inputs $port] 0] getAvgXY] 1 2]
      set pin_along [lindex [path_distance {*}$pin $start $block_end] 1]
      set count [expr { [dict get $port_length $port] - [dict get $block_lengths $port] }]
      for { set j 0 } { $j < $count } { incr j } {
        lappend targets [list [expr { ($j + 0.5) * $pin_along / $count }] $port $name]
      }
    }
    set near {}
    foreach inst [dict get $domains [dict get $block_domain $name]] {
      if { [is_sync_stage $inst] || [string match $::ipe_spare_flop_pattern [$inst getName]] } {
        continue
      }
      if { ![dict exists $port_registers $inst] } {
        dict set port_registers $inst [is_port_register $inst]
      }
      if { ![dict get $port_registers $inst] } {
        lassign [path_distance {*}[$inst getLocation] $start $block_end] distance along
        lappend near [list $along $distance $inst]
      }
    }
    dict set candidates $name [lsort -real -index 0 $near]
  }

  # Give each point along the paths, nearest the ports first, the free flop with
  # the least distance from the path plus distance along it
  set taken [dict create]
  set along_of [dict create]
  foreach target [lsort -real -index 0 $targets] {
    lassign $target point port name
    set near [dict get $candidates $name]
    set right [expr { [lsearch -sorted -bisect -real -index 0 $near $point] + 1 }]
    set left [expr { $right - 1 }]
    set best ""
    while { $left >= 0 || $right < [llength $near] } {
      foreach index [list $left $right] {
        if { $index < 0 || $index >= [llength $near] } {
          continue
        }
        lassign [lindex $near $index] along distance inst
        set cost [expr { $distance + abs($along - $point) }]
        if { ![dict exists $taken $inst] && ($best eq "" || $cost < $best_cost) } {
          set best $inst
          set best_cost $cost
          set best_along $along
        }
      }
      incr left -1
      incr right
      set gap [expr { min($left >= 0 ? $point - [lindex $near $left 0] : Inf,
                          $right < [llength $near] ? [lindex $near $right 0] - $point : Inf) }]
      if { $best ne "" && $gap >= $best_cost } {
        break
      }
    }
    if { $best eq "" } {
      utl::error FLW 931 "Block $name lacks flops of its clock domain for its segments."
    }
    dict set taken $best $name
    dict lappend segments $port [list $best_along $best]
  }
  dict for {port flops} $segments {
    dict set segments $port [lmap item [lsort -real -index 0 $flops] { lindex $item 1 }]
  }
  puts "scan stitch: [llength [lsearch -all [dict values $port_registers] 1]] port registers kept off the segments"

  # Leave the rest of each domain to the level's own chains
  set rest [dict create]
  dict for {root flops} $domains {
    dict set rest $root {}
    foreach inst $flops {
      if { ![dict exists $taken $inst] } {
        dict lappend rest $root $inst
      }
    }
  }
  set domains $rest
}

# Join the domains end to end, largest first, and cut the order into the level's
# own chains. Each domain runs in the direction that starts it next to the end of
# the one before, and the first ends next to the second, so that every lockup
# latch sits between neighbours.
set by_size {}
dict for {root flops} $domains {
  lappend by_size [list [llength $flops] $root]
}
set runs {}
foreach entry [lsort -integer -decreasing -index 0 $by_size] {
  lappend runs [list [lindex $entry 1] [snake_order [dict get $domains [lindex $entry 1]] $band_height]]
}
if { [llength $runs] > 1 } {
  lassign [lindex $runs 0] root order
  set next [lindex [lindex $runs 1] 1]
  set to_next [tcl::mathfunc::min [distance [lindex $order end] [lindex $next 0]] \
    [distance [lindex $order end] [lindex $next end]]]
  set from_next [tcl::mathfunc::min [distance [lindex $order 0] [lindex $next 0]] \
    [distance [lindex $order 0] [lindex $next end]]]
  if { $from_next < $to_next } {
    lset runs 0 [list $root [lreverse $order]]
  }
}
set ordered {}
set domain_of [dict create]
foreach run $runs {
  lassign $run root order
  if { [llength $ordered] > 0 &&
       [distance [lindex $ordered end] [lindex $order end]] < [distance [lindex $ordered end] [lindex $order 0]] } {
    set order [lreverse $order]
  }
  foreach inst $order {
    lappend ordered $inst
    dict set domain_of $inst $root
  }
}
dict for {port flops} $segments {
  foreach inst $flops {
    dict set domain_of $inst [dict get $block_domain [[[lindex [dict get $block_inputs $port] 0] getInst] getName]]
  }
}
set chains [dict create]
set first 0
foreach port $free_inputs {
  set last [expr { $first + [dict get $port_length $port] - 1 }]
  set chain [lrange $ordered $first $last]
  set first [expr { $last + 1 }]

  # Move a synchronizer stage off the end of the chain
  set end [expr { [llength $chain] - 1 }]
  for { set k $end } { $k >= 0 && [is_sync_stage [lindex $chain $k]] } { incr k -1 } { }
  if { $k < 0 } {
    utl::error FLW 924 "Chain $port holds only synchronizer stages."
  }
  if { $k != $end } {
    set moved [lindex $chain $k]
    set chain [lreplace $chain $k $k]
    lappend chain $moved
  }
  dict set chains $port $chain
}
if { $first != [llength $ordered] } {
  utl::error FLW 932 "The chains take $first of [llength $ordered] flops."
}

# Wire each chain from its scan_in to its scan_out, or to the block chain that it leads into
set latches 0
set segment_flops 0
foreach port $chain_ports {
  if { [dict exists $segments $port] } {
    set chain [dict get $segments $port]
  } else {
    set chain [dict get $chains $port]
  }
  set length [llength $chain]

  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous_inst ""
  foreach inst $chain {

    # Hold the data for half a cycle where the clock domain changes
    if { $previous_inst ne "" && [dict get $domain_of $inst] ne [dict get $domain_of $previous_inst] } {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${port}_[incr latches]"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_net_${port}_$latches"]
      [$latch findITerm Q] connect $previous
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    }
    set previous_inst $inst

    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${port}_[incr ::scan_net_count]"]
      $output connect $previous
    }
  }

  # Lead the segment into the block's chain, and note its wire from the ports' edge
  if { [dict exists $segments $port] } {
    lassign [dict get $block_inputs $port] iterm inner
    if { $length > 0 } {
      $iterm disconnect
      $iterm connect $previous
    }
    lassign [$iterm getAvgXY] ok x y
    set wire 0
    set from $start
    foreach inst $chain {
      set to [$inst getLocation]
      set wire [expr { $wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
      set from $to
    }
    set wire [expr { ($wire + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])) / double($dbu) }]
    incr segment_flops $length
    puts [format "scan stitch: chain %d, %d flops into %s chain %d of %d, %d at the port, about %.0f um of scan wire" \
      $port $length [[$iterm getInst] getName] $inner [dict get $block_lengths $port] [dict get $port_length $port] $wire]
    continue
  }

  # Take the port off its tie, onto a net of its own when outputs share one constant net
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set tie_net [$out_port getNet]
  set out_net [odb::dbNet_create $block "scan_out_net_$port"]
  $out_port connect $out_net
  if { [llength [$tie_net getBTerms]] == 0 } {
    set tie_loads 0
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr tie_loads
      }
    }
    if { $tie_loads == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  # Drive the port from the last flop through a buffer
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan stitch: chain $port, $length flops"
}
# Drive scan_en from a cell so that the repair after placement builds its buffer tree;
# a net driven straight from a port is left unbuffered when the ports are not buffered
set enable_net [$block findNet scan_en]
set enable_loads [$enable_net getITerms]
set enable_driven 0
foreach iterm $enable_loads {
  if { [$iterm isOutputSignal] } {
    set enable_driven 1
  }
}
if { !$enable_driven } {
  set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] scan_en_buffer]
  set tree_net [odb::dbNet_create $block scan_en_tree]
  foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$enable_buffer findITerm A] connect $enable_net
  [$enable_buffer findITerm Y] connect $tree_net
  lassign [[[lindex $enable_loads 0] getInst] getLocation] x y
  $enable_buffer setLocation $x $y
  $enable_buffer setPlacementStatus PLACED
}

global_connect
puts "scan stitch: [llength $chain_ports] chains, $total flops, $segment_flops of them in [dict size $segments] segments,\
  $total_at_ports at the ports, $latches lockup latches, [llength $enable_loads] scan enables"
