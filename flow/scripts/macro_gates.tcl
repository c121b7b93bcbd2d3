# Macro clock gates beside their clock pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x 1e12
set row_y 1e12
foreach row [$block getRows] {
  lassign [$row getOrigin] origin_x origin_y
  set row_x [expr { min($row_x, $origin_x) }]
  set row_y [expr { min($row_y, $origin_y) }]
}
set row_x [expr { int($row_x) }]
set row_y [expr { int($row_y) }]

# Keep clear of the row cut-out around each RAM, MACRO_ROWS_HALO_X of the floorplan
set halo [expr { round(1.08 * $dbu) }]

# Move each RAM's gate next to the RAM's clock pin, outside the halo, and let
# detailed placement take it to the nearest free site
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" || ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach clock_name {clk wclk rclk} {
    set pin [$inst findITerm $clock_name]
    if { $pin eq "NULL" } {
      continue
    }
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
      utl::error FLW 932 "RAM [$inst getName] has no clock gate on its pin $clock_name."
    }
    set pin_box [$pin getBBox]
    set macro_box [$inst getBBox]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    if { [$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] } {
      set x [expr { [$macro_box xMin] - $halo - [[$gate getMaster] getWidth] - $site_width }]
    } else {
      set x [expr { [$macro_box xMax] + $halo + $site_width }]
    }
    set y [expr { min($pin_y, [$macro_box yMax] - $row_height) }]
    set y [expr { $row_y + (($y - $row_y) / $row_height) * $row_height }]
    set x [expr { $row_x + (($x - $row_x) / $site_width) * $site_width }]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "macro gate: %s at %.3f %.3f beside %s/%s" [$gate getName] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [$inst getName] $clock_name]
    incr moved
  }
}
puts "macro gate: $moved gates placed beside their RAMs"
