# Top clock tree preparation

# The tree builder refuses a kept sink: free the spare flops until it is built
source [file join $::env(IPE_SCRIPTS_DIR) spare_cells.tcl]
ipe_spare_keep_flops 0

# Estimate clock wires on M5, where the tree's trunks and leaves are routed
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Trunk geometry from the floorplan
source $::env(IPE_FLOORPLAN)
lassign $fp_west_band west_x0 west_y0 west_x1 west_y1
lassign $fp_north_band north_x0 north_y0 north_x1 north_y1
lassign $fp_south_band south_x0 south_y0 south_x1 south_y1
lassign $fp_keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set ::trunk_spine_x [expr { ($west_x0 + $west_x1) / 2 }]
set ::trunk_span 100.0
set ::trunk_dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
create_ndr -name clock_trunk -width {M5 0.048 M6 0.064 M7 0.064} -spacing {M5 0.048 M6 0.064 M7 0.064}

# Place one trunk buffer, driven by a net, on a net of its own
proc trunk_buffer { name driver_net x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x * $::trunk_dbu) }] [expr { round($y * $::trunk_dbu) }]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$net getName]
  return $net
}

# Point at a distance along a path of points
proc path_point { points distance } {
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set length [expr { abs($next_x - $x) + abs($next_y - $y) }]
    if { $distance <= $length && $length > 0 } {
      set share [expr { $distance / $length }]
      return [list [expr { $x + ($next_x - $x) * $share }] [expr { $y + ($next_y - $y) * $share }]]
    }
    set distance [expr { $distance - $length }]
    set x $next_x
    set y $next_y
  }
  return [list $x $y]
}

# Lay buffers evenly along a path, at most trunk_span apart, and return each as
# {x y net}. A spine ends in a buffer; a branch leaves its end to the tap that
# follows it.
proc trunk_path { prefix driver_net points ends_in_buffer } {
  set total 0.0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set total [expr { $total + abs($next_x - $x) + abs($next_y - $y) }]
    set x $next_x
    set y $next_y
  }
  set gaps [expr { max(1, int(ceil($total / $::trunk_span))) }]
  set count [expr { $ends_in_buffer ? $gaps : $gaps - 1 }]
  set nodes {}
  set net $driver_net
  for { set index 1 } { $index <= $count } { incr index } {
    lassign [path_point $points [expr { $total * $index / $gaps }]] buffer_x buffer_y
    set net [trunk_buffer "${prefix}_$index" $net $buffer_x $buffer_y]
    lappend nodes [list $buffer_x $buffer_y $net]
  }
  return $nodes
}

# Repeat axi_clk from its pin to the AXI mux, which the placer stands beside
# scan_clk on the west edge, a few hundred microns away. One long wire there read
# 10 ps slower routed than estimated, and left the AXI registers late after the
# delay cells behind the mux had matched them to the core registers.
set axi_port [$block findBTerm axi_clk]
set axi_port_net [$axi_port getNet]
set axi_loads [$axi_port_net getITerms]
set pin_box [$axi_port getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::trunk_dbu }]
set pin_y [expr { [$pin_box yMax] / double($::trunk_dbu) + 1.0 }]
lassign [[$block findInst u_axi_clock_mux.u_select] getLocation] axi_mux_x axi_mux_y
set axi_mux_x [expr { $axi_mux_x / double($::trunk_dbu) }]
set axi_mux_y [expr { $axi_mux_y / double($::trunk_dbu) }]
set axi_net [trunk_buffer axi_clk_port_buffer $axi_port_net $pin_x $pin_y]
set axi_path [trunk_path axi_clk_trunk $axi_net \
  [list [list $pin_x $pin_y] [list $pin_x $axi_mux_y] [list $axi_mux_x $axi_mux_y]] 0]
if { [llength $axi_path] } {
  set axi_net [lindex $axi_path end 2]
}
foreach iterm $axi_loads {
  $iterm disconnect
  $iterm connect $axi_net
}
puts "clock trunk: axi_clk repeated by [expr { [llength $axi_path] + 1 }] buffers"

# Keep the clock muxes as they are. The tree builder and setup repair otherwise
# copy the AXI mux to drive AXI leaves ahead of the delay cells that follow it,
# and the AXI registers then lead the core registers by 300 ps or more.
foreach mux {u_core_clock_mux.u_select u_axi_clock_mux.u_select} {
  [$block findInst $mux] setDoNotTouch 1
}

# Collect the core clock's sinks from the mux output
set mux [$block findInst u_core_clock_mux.u_select]
set mux_net [[$mux findITerm Y] getNet]
set sinks {}
foreach iterm [$mux_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend sinks $iterm
  }
}

# Sort the registers into three regions of each band, the slices, the clock gates
# and the fill port stage into groups of their own. The port stage's registers
# take the fill inputs against the registers' mean at both corners, so they get
# a tap of their own rather than a place in the south band's leaf tree.
set ::port_group u_fill_router.u_port_stage
set third_north [expr { ($keepout_x0 - $north_x0) / 3 }]
set third_south [expr { ($south_x1 - $south_x0) / 3 }]
set third_west [expr { ($north_y0 - $south_y1) / 3 }]
set regions {}
for { set part 0 } { $part < 3 } { incr part } {
  lappend regions [list north_$part [expr { $north_x0 + $part * $third_north }] $north_y0 \
    [expr { $north_x0 + ($part + 1) * $third_north }] $north_y1]
  lappend regions [list south_$part [expr { $south_x0 + $part * $third_south }] $south_y0 \
    [expr { $south_x0 + ($part + 1) * $third_south }] $south_y1]
  lappend regions [list west_$part $west_x0 [expr { $south_y1 + $part * $third_west }] \
    $west_x1 [expr { $south_y1 + ($part + 1) * $third_west }]]
}

set ::clock_groups [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master getType] eq "BLOCK" } {
    set box [$iterm getBBox]
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu }]
  if { [$master getType] eq "BLOCK" } {
    set group [$inst getName]
  } elseif { [string match ICG* [$master getName]] } {
    set group [$inst getName]
  } elseif { [string match "$::port_group.*" [$inst getName]] } {
    set group $::port_group
  } else {
    set group ""
    set nearest 1e9
    foreach region $regions {
      lassign $region name x0 y0 x1 y1
      set distance [expr { max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1) }]
      if { $distance < $nearest } {
        set nearest $distance
        set group $name
      }
    }
  }
  dict lappend ::clock_groups $group [list $iterm $x $y]
}

# Root buffer beside the mux, then one spine up and one down the west band and
# along the middle of the south and north bands. The north spine keeps 15 um above
# the band's foot, where the north slices' pins and their stages crowd the tracks,
# and below the reorder banks.
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr { $mux_x / double($::trunk_dbu) }]
set mux_y [expr { $mux_y / double($::trunk_dbu) }]
set root_net [trunk_buffer clock_trunk_root $mux_net $mux_x $mux_y]
set north_spine_y [expr { $north_y0 + 15.0 }]
set south_spine_y [expr { ($south_y0 + $south_y1) / 2 }]
set north_end [expr { $keepout_x0 - 4.0 }]
set south_end [expr { $south_x1 - $third_south / 2 }]
set spine_nodes [list [list $mux_x $mux_y $root_net]]
lappend spine_nodes {*}[trunk_path clock_trunk_north $root_net \
  [list [list $mux_x $mux_y] [list $::trunk_spine_x $mux_y] [list $::trunk_spine_x $north_spine_y] [list $north_end $north_spine_y]] 1]
lappend spine_nodes {*}[trunk_path clock_trunk_south $root_net \
  [list [list $mux_x $mux_y] [list $::trunk_spine_x $mux_y] [list $::trunk_spine_x $south_spine_y] [list $south_end $south_spine_y]] 1]

# Give each group a tap buffer at its centre, fed from the nearest spine buffer,
# and move the group's sinks onto the tap. A slice's tap stands in the band just
# outside its clock pin.
set ::clock_taps [dict create]
dict for {group members} $::clock_groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set tap_x [expr { $sum_x / [llength $members] }]
  set tap_y [expr { $sum_y / [llength $members] }]
  if { [string match u_slice* $group] } {
    set tap_y [expr { $tap_y > $north_y0 - 1.0 ? $north_y0 + 1.5 : $south_y1 - 1.5 }]
  }
  set best ""
  set nearest 1e9
  foreach node $spine_nodes {
    lassign $node node_x node_y node_net
    set distance [expr { abs($node_x - $tap_x) + abs($node_y - $tap_y) }]
    if { $distance < $nearest } {
      set nearest $distance
      set best $node
    }
  }
  lassign $best node_x node_y node_net
  regsub -all {[^A-Za-z0-9_]+} $group _ tap_name
  set branch [trunk_path clock_branch_$tap_name $node_net [list [list $node_x $node_y] [list $tap_x $node_y] [list $tap_x $tap_y]] 0]
  set feed_net [expr { [llength $branch] ? [lindex $branch end 2] : $node_net }]
  set tap_net [trunk_buffer clock_tap_$tap_name $feed_net $tap_x $tap_y]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set ::clock_taps $group clock_tap_$tap_name
  puts [format "clock trunk: %s, %d sinks, tap at (%.1f, %.1f), %d branch buffers" \
    $group [llength $members] $tap_x $tap_y [llength $branch]]
}
puts "clock trunk: [llength $spine_nodes] spine buffers"

# Let the tree builder grow the leaves below each register tap and clock gate, and
# the AXI4-Lite tree, and leave the trunk and the taps of the slices and memories as
# they are
set leaf_nets {}
dict for {group tap} $::clock_taps {
  set gate [$block findInst $group]
  if { $gate ne "NULL" && [[$gate getMaster] getType] eq "BLOCK" } {
    continue
  }
  if { $gate ne "NULL" } {
    lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
  } else {
    lappend leaf_nets [[[[$block findInst $tap] findITerm Y] getNet] getName]
  }
}
lappend leaf_nets [[[[$block findInst u_axi_clock_mux.u_select] findITerm Y] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $leaf_nets]]
global_connect
detailed_placement
