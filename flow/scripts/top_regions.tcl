# Stage regions

source $::env(IPE_FLOORPLAN)
set block [ord::get_db_block]
if { [$block findGroup slice0_pins] ne "NULL" } {
  return
}

set dbu [$block getDbUnitsPerMicron]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set region_density 0.35

# Hold each stage that faces a slice's pins beside those pins, with the logic that feeds
# only its registers, so that a skid stage and its enable tree sit together and only
# register-to-register wires cross the die. Left free, the placer spreads such a stage
# along its nets and its enable tree drives hundreds of microns.
proc stage_members { patterns } {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

# Take in every cell whose outputs feed only one group, until none is left
proc absorb_fanin { group_of } {
  upvar $group_of owner
  set added 1
  while { $added } {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { [info exists owner($inst)] || [[$inst getMaster] getType] ne "CORE" } {
        continue
      }
      set found {}
      set outside 0
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        set net [$iterm getNet]
        if { [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL" } {
          incr outside
        }
        foreach load [$net getITerms] {
          if { [$load isOutputSignal] } {
            continue
          }
          set load_inst [$load getInst]
          if { [info exists owner($load_inst)] } {
            lappend found $owner($load_inst)
          } else {
            incr outside
          }
        }
      }
      set found [lsort -unique $found]
      if { [llength $found] == 1 && $outside == 0 } {
        set owner($inst) [lindex $found 0]
        incr added
      }
    }
  }
}

proc cell_area { insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  return $area
}

# Slice pins and the bands they face
set spans [dict create]
foreach span $fp_slice_pins {
  lassign $span name x0 x1 edge_y
  dict set spans $name [list $x0 $x1 $edge_y]
}
lassign $fp_south_band south_x0 south_y0 south_x1 south_y1
lassign $fp_west_band west_x0 west_y0 west_x1 west_y1
set keepout_x0 [lindex $fp_keepout 0]

# Each group: its registers, its x span, and the band edge it grows from
set groups {}
foreach s {0 1 2 3} {
  lassign [dict get $spans u_slice$s] x0 x1 edge_y
  lappend groups [list slice${s}_pins $x0 $x1 $edge_y [list \
    "g_spine\\\[$s\\\].u_request_second.*" \
    "g_spine\\\[$s\\\].u_response_first.*" \
    "g_slice_reset\\\[$s\\\].*" \
    "u_run_bounds.slice_valid_q\\\[$s\\\]*" \
    "u_run_bounds.slice_ready_q\\\[$s\\\]*"]]
}

# The north pair stage stands at the west end of the north band, where the fill and
# run-bound wires come up the west band without turning over a slice. It keeps clear of
# the north-west slice's corner, where those wires turn east into the band.
set corner_clearance 2.16
lassign [dict get $spans u_slice0] pair0_x1 slice0_x1 pair0_y

# The south pair stage stands between the pins of its two slices, so that neither slice
# is fed along the whole south band. Its inputs come from registers and have time to spare.
lassign [dict get $spans u_slice2] slice2_x0 slice2_x1 pair1_y
set pair1_half_width 15.0
set slice3_x0 [lindex [dict get $spans u_slice3] 0]
set pair1_middle [expr { ($slice2_x1 + $slice3_x0) / 2 }]
set pair_boxes [list \
  [list [expr { $west_x1 + $corner_clearance }] $pair0_x1 [expr { $pair0_y + $corner_clearance }]] \
  [list [expr { $pair1_middle - $pair1_half_width }] [expr { $pair1_middle + $pair1_half_width }] $pair1_y]]

foreach pair {0 1} box $pair_boxes {
  lassign $box x0 x1 edge_y
  set addr_bits [lmap bit {0 1 2} { expr { 3 * $pair + $bit } }]
  set data_bits {}
  for { set bit 0 } { $bit < 19 } { incr bit } {
    lappend data_bits "u_run_bounds.pair_data_q\\\[[expr { 19 * $pair + $bit }]\\\]*"
  }
  lappend groups [list pair$pair $x0 $x1 $edge_y [concat \
    [list "u_fill_router.g_pair\\\[$pair\\\].*"] \
    [lmap bit $addr_bits { string cat "u_run_bounds.pair_addr_q\\\[$bit\\\]*" }] \
    $data_bits]]
}

# Assign the registers, then the logic that feeds only them
array set owner {}
foreach entry $groups {
  lassign $entry name x0 x1 edge_y patterns
  foreach inst [stage_members $patterns] {
    set owner($inst) $name
  }
}

# A south slice's through stages stand in the west band just above the south band, so
# that their wires run straight down the west band and straight along the south band
foreach s {2 3} {
  foreach inst [stage_members [list "g_spine\\\[$s\\\].u_request_first.*" "g_spine\\\[$s\\\].u_response_second.*"]] {
    set owner($inst) through$s
  }
}
foreach inst [stage_members {u_west_reset.*}] {
  set owner($inst) through3
}
lappend groups [list through2 $west_x0 $west_x1 $south_y1 {}]
lappend groups [list through3 $west_x0 $west_x1 $south_y1 {}]

# The run-bound control and copies stand in the west band beside the channel between the
# slice rows, midway between the registers at the pins of all four slices
set bounds_members [stage_members {u_run_bounds.*}]
foreach inst $bounds_members {
  if { ![info exists owner($inst)] } {
    set owner($inst) run_bounds
  }
}
lassign [lindex $fp_channels 1] channel_x0 channel_y0 channel_x1 channel_y1
lappend groups [list run_bounds $west_x0 $west_x1 [expr { ($channel_y0 + $channel_y1) / 2 }] {}]

# The dispatch queues of the south slices stand in the west band just above the run-bound
# control. Left free, they go down to the through stages and leave the hash's eight levels
# of XOR with 300 um of wire in the same cycle, while the queue read has time to spare.
set queue_registers {}
set queue_counts [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^u_dispatch\.(entry_q|write_slot_q|read_slot_q|count_q|valid_copy_q)\[(\d+)\]} $name -> register index] } {
    lappend queue_registers [list $inst $register $index]
    dict incr queue_counts $register
  }
}
foreach entry $queue_registers {
  lassign $entry inst register index
  if { $index * 4 / [dict get $queue_counts $register] >= 2 } {
    set owner($inst) dispatch_south
  }
}
# The slot gates of the south queues stand with their queues and the flops they clock
foreach inst [stage_members {u_dispatch.g_queue\[2\].* u_dispatch.g_queue\[3\].*}] {
  set owner($inst) dispatch_south
}
lappend groups [list dispatch_south $west_x0 $west_x1 0.0 {}]

# The reorder buffer's registers stand at the west end of the north band,
# between the west band and the reorder banks. Its grant reads the valid and
# sequence bits of all four response spines and returns their ready bits in
# the same cycle, and the south slices' spines come up the west band, so a
# reorder buffer left to drift east past its banks put 150 um more wire on
# that path and missed setup by 45 ps.
lassign $fp_north_band north_x0 north_y0 north_x1 north_y1
set reorder_x1 $north_x1
foreach entry $fp_macros {
  lassign $entry name x y orient
  if { [string match u_rob.* $name] } {
    set reorder_x1 [expr { min($reorder_x1, $x) }]
  }
}
foreach inst [stage_members {u_rob.*}] {
  if { [[$inst getMaster] getType] eq "CORE" && ![info exists owner($inst)] } {
    set owner($inst) reorder
  }
}
lappend groups [list reorder $west_x1 $reorder_x1 $north_y0 {}]

absorb_fanin owner

# Size each region for its cells and make it
foreach entry $groups {
  lassign $entry name x0 x1 edge_y patterns
  set members {}
  foreach inst [array names owner] {
    if { $owner($inst) eq $name } {
      lappend members $inst
    }
  }
  set x1 [expr { min($x1, $keepout_x0) }]
  set area [cell_area $members]
  set depth [expr { max(2.0, ceil($area / ($region_density * ($x1 - $x0)) / $row_height) * $row_height) }]
  if { $name eq "run_bounds" } {
    set edge_y [expr { $edge_y - $depth / 2 }]
    set run_bounds_top [expr { $edge_y + $depth }]
  } elseif { $name eq "dispatch_south" } {
    set edge_y $run_bounds_top
  } elseif { $name eq "through2" } {
    set through3_y [expr { $edge_y + $depth }]
  } elseif { $name eq "through3" } {
    set edge_y $through3_y
  }
  if { $name eq "reorder" } {
    set box [list $x0 $edge_y $x1 $north_y1]
  } elseif { $name in {through2 through3 run_bounds dispatch_south} || $edge_y > $south_y1 } {
    set box [list $x0 $edge_y $x1 [expr { $edge_y + $depth }]]
  } else {
    set box [list $x0 [expr { $edge_y - $depth }] $x1 $edge_y]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr { round($value * $dbu) } }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "top regions: %-12s %6.1f %6.1f %6.1f %6.1f, %4d cells, %6.1f um2" $name {*}$box \
    [llength $members] $area]
}
