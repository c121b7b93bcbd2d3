# Engine control region

source $::env(IPE_FLOORPLAN)
set block [ord::get_db_block]
if { [$block findGroup engine_control] ne "NULL" } {
  return
}

# Hold the 20 engines' request registers at the centre of the engine-mix spare
# clusters of the channel, so that each can take a spare flop of its own within
# the spare reach. The crossbar's grant logic pulls all 20 into one clump,
# which the placer may otherwise put above a column of fence banks or at the
# band's edge, out of reach of all but two or three clusters.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach cluster $fp_spare_clusters {
  lassign $cluster region x y mix
  if { $region eq "engine_channel" && $mix eq "engine" } {
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 936 "The floorplan has no engine-mix cluster in the engine channel."
}
set centre_x [expr { $sum_x / $count }]
set centre_y [expr { $sum_y / $count }]
set half 3.0
set box [list [expr { $centre_x - $half }] [expr { $centre_y - $half }] [expr { $centre_x + $half }] [expr { $centre_y + $half }]]

set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^g_engine\[\d+\]\.u_engine\.state_request} $name] } {
    lappend members $inst
  }
}
if { [llength $members] == 0 } {
  utl::error FLW 935 "No engine request register found for the engine control region."
}

set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block engine_control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $box { expr { round($value * $dbu) } }]
set group [odb::dbGroup_create $region engine_control]
foreach inst $members {
  $group addInst $inst
}
puts [format "slice regions: engine_control %.1f %.1f %.1f %.1f, %d registers from %d clusters" {*}$box [llength $members] $count]
