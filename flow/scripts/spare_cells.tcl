# Spare cells for metal-only changes

# Gates of each cluster mix: name, master and count. Every mix holds every kind.
# The light mix serves the top and the slice's Bloom channels, the engine mix the
# band of the slice's 20 engines, where a fix must be made once for each engine.
set ::ipe_spare_gates(light) {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2 NOR2x1_ASAP7_75t_L 1
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
}
set ::ipe_spare_gates(full) {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  aoi211 AOI211x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
}
set ::ipe_spare_gates(engine) {
  inv INVx2_ASAP7_75t_L 4
  buf BUFx2_ASAP7_75t_L 3
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2 NOR2x1_ASAP7_75t_L 3
  and2 AND2x2_ASAP7_75t_L 3
  or2 OR2x2_ASAP7_75t_L 3
  aoi21 AOI21x1_ASAP7_75t_L 3
  oai21 OAI21x1_ASAP7_75t_L 3
  aoi22 AOI22x1_ASAP7_75t_L 3
  oai22 OAI22x1_ASAP7_75t_L 3
  aoi211 AOI211x1_ASAP7_75t_L 3
  xor2 XOR2x1_ASAP7_75t_L 3
  xnor2 XNOR2x1_ASAP7_75t_L 3
}

# Scan flops and tie cells of each mix; every flop's D takes the first tie cell
set ::ipe_spare_flops(light) 1
set ::ipe_spare_flops(full) 1
set ::ipe_spare_flops(engine) 5
set ::ipe_spare_ties(light) 1
set ::ipe_spare_ties(full) 2
set ::ipe_spare_ties(engine) 3
set ::ipe_spare_flop_master SDFHx1_ASAP7_75t_L
set ::ipe_spare_tie_master TIELOx1_ASAP7_75t_L

# Search window around a cluster centre: rows each way, and um along a row
set ::ipe_spare_rows 12
set ::ipe_spare_span 12.0

proc ipe_spare_clusters { } {
  source $::env(IPE_FLOORPLAN)
  if { ![info exists fp_spare_clusters] || [llength $fp_spare_clusters] == 0 } {
    utl::error FLW 950 "The floorplan names no spare clusters."
  }
  return $fp_spare_clusters
}

proc ipe_spare_name { index } {
  return [format "spare_c%02d" $index]
}

# The net that clocks the level's registers before the tree: the core clock
# mux's output at the top, the clock port in the slice
proc ipe_spare_clock_net { } {
  set block [ord::get_db_block]
  set mux [$block findInst u_core_clock_mux.u_select]
  if { $mux != "NULL" } {
    set net [[$mux findITerm Y] getNet]
  } else {
    set net [[$block findBTerm clk] getNet]
  }
  if { $net == "NULL" } {
    utl::error FLW 951 "No core clock net for the spare flops."
  }
  return $net
}

# Occupied intervals of each row: fixed cells, macros and hard placement blockages
proc ipe_spare_rows_init { } {
  set block [ord::get_db_block]
  set ::ipe_spare_row_list {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::ipe_spare_row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
      [[$row getSite] getWidth] [$row getOrient]]
  }
  set ::ipe_spare_row_list [lsort -integer -index 0 $::ipe_spare_row_list]
  array unset ::ipe_spare_taken
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      continue
    }
    ipe_spare_take [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      ipe_spare_take [$blockage getBBox]
    }
  }
}

proc ipe_spare_take { box } {
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  ipe_spare_take_xy $x0 $y0 $x1 $y1
}

proc ipe_spare_take_xy { x0 y0 x1 y1 } {
  foreach row $::ipe_spare_row_list {
    lassign $row ry0 ry1
    if { $ry0 >= $y1 } {
      break
    }
    if { $ry1 > $y0 } {
      lappend ::ipe_spare_taken($ry0) [list $x0 $x1]
    }
  }
}

proc ipe_spare_free { row_y x0 x1 } {
  if { ![info exists ::ipe_spare_taken($row_y)] } {
    return 1
  }
  foreach interval $::ipe_spare_taken($row_y) {
    lassign $interval t0 t1
    if { $x0 < $t1 && $t0 < $x1 } {
      return 0
    }
  }
  return 1
}

# Place an instance on the free site nearest a point (dbu). FIRM is written
# to DEF as FIXED.
proc ipe_spare_place { inst cx cy } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set span [expr { int($::ipe_spare_span * [[ord::get_db_block] getDbUnitsPerMicron]) }]

  # rows nearest the centre first
  set keyed {}
  foreach row $::ipe_spare_row_list {
    lassign $row ry0 ry1 rx0 rx1 site orient
    if { $ry1 - $ry0 != $height } {
      continue
    }
    lappend keyed [list [expr { abs(($ry0 + $ry1) / 2 - $cy) }] $row]
  }
  set best ""
  set best_distance 1e18
  foreach item [lrange [lsort -integer -index 0 $keyed] 0 [expr { 2 * $::ipe_spare_rows }]] {
    lassign $item dy row
    if { $dy >= $best_distance } {
      break
    }
    lassign $row ry0 ry1 rx0 rx1 site orient
    set start [expr { $rx0 + round(double($cx - $width / 2 - $rx0) / $site) * $site }]
    for { set step 0 } { $step * $site <= $span } { incr step } {
      set found 0
      foreach x [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { $x < $rx0 || $x + $width > $rx1 } {
          continue
        }
        if { [ipe_spare_free $ry0 $x [expr { $x + $width }]] } {
          set distance [expr { hypot($x + $width / 2 - $cx, $dy) }]
          if { $distance < $best_distance } {
            set best_distance $distance
            set best [list $x $ry0 $orient]
          }
          set found 1
        }
      }
      if { $found } {
        break
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 952 "No free site for [$inst getName] near ([expr { $cx / 1000.0 }], [expr { $cy / 1000.0 }]) um."
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  ipe_spare_take_xy $x $y [expr { $x + $width }] [expr { $y + $height }]
}

proc ipe_spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 953 "No master $name for the spare cells."
  }
  return $master
}

# A tie cell on a net of its own
proc ipe_spare_tie { cluster index cx cy } {
  set block [ord::get_db_block]
  set name "[ipe_spare_name $cluster]_tie$index"
  set tie [odb::dbInst_create $block [ipe_spare_master $::ipe_spare_tie_master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm L] connect $net
  ipe_spare_place $tie $cx $cy
  $tie setDoNotTouch 1
  return $net
}

proc ipe_spare_centre { entry } {
  lassign $entry region x y mix
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
}

# Before the chains are stitched: the flops and first tie cell of each cluster.
# The first flop is spare_cNN_flop, any further ones spare_cNN_flop_1 and on.
proc ipe_spare_insert_flops { } {
  set block [ord::get_db_block]
  set clock [ipe_spare_clock_net]
  set enable [$block findNet scan_en]
  if { $enable == "NULL" } {
    utl::error FLW 954 "The design has no scan_en net for the spare flops."
  }
  ipe_spare_rows_init
  set master [ipe_spare_master $::ipe_spare_flop_master]
  set index 0
  set flops 0
  foreach entry [ipe_spare_clusters] {
    set mix [lindex $entry 3]
    lassign [ipe_spare_centre $entry] cx cy
    set name [ipe_spare_name $index]
    set tie_net [ipe_spare_tie $index 0 $cx $cy]
    for { set n 0 } { $n < $::ipe_spare_flops($mix) } { incr n } {
      set flop [odb::dbInst_create $block $master [expr { $n == 0 ? "${name}_flop" : "${name}_flop_$n" }]]
      ipe_spare_place $flop $cx $cy
      [$flop findITerm D] connect $tie_net
      [$flop findITerm CLK] connect $clock
      [$flop findITerm SE] connect $enable
      incr flops
    }
    $tie_net setDoNotTouch 1
    incr index
  }
  puts "spare cells: $flops flops in $index clusters on [$clock getName], fixed before the stitch"
}

# After global placement: the gates and further tie cells of each cluster,
# packed around its flop. Inputs go to the cluster's tie nets in turn.
proc ipe_spare_insert_gates { } {
  set block [ord::get_db_block]
  ipe_spare_rows_init
  set index 0
  set gates 0
  set ties 0
  foreach entry [ipe_spare_clusters] {
    set name [ipe_spare_name $index]
    set mix [lindex $entry 3]
    set flop [$block findInst "${name}_flop"]
    set tie0 [$block findInst "${name}_tie0"]
    if { $flop == "NULL" || $tie0 == "NULL" } {
      utl::error FLW 955 "Cluster $name has no spare flop or first tie cell."
    }
    lassign [ipe_spare_centre $entry] cx cy
    set tie_nets [list [[$tie0 findITerm L] getNet]]
    [lindex $tie_nets 0] setDoNotTouch 0
    for { set t 1 } { $t < $::ipe_spare_ties($mix) } { incr t } {
      lappend tie_nets [ipe_spare_tie $index $t $cx $cy]
      incr ties
    }
    set next 0
    foreach { kind master_name count } $::ipe_spare_gates($mix) {
      set master [ipe_spare_master $master_name]
      for { set n 0 } { $n < $count } { incr n } {
        set gate [odb::dbInst_create $block $master "${name}_${kind}_$n"]
        foreach mterm [$master getMTerms] {
          if { [$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" } {
            continue
          }
          [$gate findITerm [$mterm getName]] connect [lindex $tie_nets [expr { $next % [llength $tie_nets] }]]
          incr next
        }
        ipe_spare_place $gate $cx $cy
        $gate setDoNotTouch 1
        incr gates
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    incr index
  }
  global_connect
  puts "spare cells: $gates gates and [expr { $index + $ties }] tie cells in $index clusters, fixed"
}

# Keep the spare flops from repair, or free them while the clock tree is built,
# because the tree builder refuses a kept sink
proc ipe_spare_keep_flops { keep } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^spare_c\d+_flop(_\d+)?$} [$inst getName]] } {
      $inst setDoNotTouch $keep
      incr count
    }
  }
  puts "spare cells: $count flops [expr { $keep ? {kept} : {freed for the clock tree} }]"
}
