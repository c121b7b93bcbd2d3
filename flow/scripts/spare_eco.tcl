# Metal-only change on spare cells

set started [clock milliseconds]
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set level [$block getName]
puts "spare eco: $level from $::env(ECO_DB_IN), edits $::env(ECO_EDITS)"

# Note each cell's master, place, orientation and status
proc cell_places { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Take a checksum of each net's wiring
proc wire_prints { block } {
  set prints [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set entries {}
    set count [$wire count]
    for { set index 0 } { $index < $count } { incr index } {
      lappend entries [$wire getOpcode $index] [$wire getData $index]
    }
    dict set prints [$net getName] [zlib crc32 $entries]
  }
  return $prints
}

# Record cells and wiring before the change
set places_before [cell_places $block]
set prints_before [wire_prints $block]

# Set the level's routing layers
source $::env(FASTROUTE_TCL)

# Keep the change's guides on its own layers where it has a range. Touched nets
# are routed again whole, so none may start with a wire above the range. The
# detailed router keeps the level's range, since a lower top layer makes it
# take every untouched wire above it for a violation.
if { [info exists ::env(ECO_LAYERS)] && $::env(ECO_LAYERS) ne "" } {
  lassign $::env(ECO_LAYERS) eco_bottom eco_top
  set_routing_layers -signal $eco_bottom-$eco_top
  puts "spare eco: guides of the change on $eco_bottom to $eco_top"
}

# Open the incremental session before any edit, so the router sees every connection change
global_route -start_incremental

# Apply the edits
source [file join [file dirname [info script]] spare_eco_edits.tcl]
lassign [ipe_apply_spare_edits $block $level $::env(ECO_EDITS)] touched edited_insts held_insts held_nets

# Rip up the touched nets' wires
set ripped 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "spare eco: [dict size $touched] nets touched, $ripped with wires ripped up"

# Route the touched nets
set route_start [clock milliseconds]
global_route -end_incremental
set detail_args [list -verbose 1]
if { [info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne "" } {
  lappend detail_args -output_drc $::env(ECO_DRC_REPORT)
}
detailed_route {*}$detail_args
set violations [detailed_route_num_drvs]
set route_seconds [expr { ([clock milliseconds] - $route_start) / 1000.0 }]

# Set the don't-touch flags back
dict for {name flag} $held_insts {
  [$block findInst $name] setDoNotTouch $flag
}
dict for {name flag} $held_nets {
  [$block findNet $name] setDoNotTouch $flag
}

# Report the touched nets and the route
foreach name [lsort [dict keys $touched]] {
  lassign [dict get $touched $name] how drivers loads
  set wire [[$block findNet $name] getWire]
  set length [expr { $wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron]) }]
  puts [format "spare eco: touched %-40s %-7s driver %d loads %3d wire %8.2f um" $name $how $drivers $loads $length]
}
set prints_after [wire_prints $block]
set rerouted 0
dict for {name print} $prints_before {
  if { [dict exists $touched $name] } {
    continue
  }
  if { ![dict exists $prints_after $name] || [dict get $prints_after $name] != $print } {
    incr rerouted
  }
}
puts "spare eco: $rerouted untouched nets rerouted"
puts "spare eco: router violations $violations, route [format %.1f $route_seconds] s"

# Fail on cells that were added, removed, moved or resized
set places_after [cell_places $block]
set changed {}
dict for {name place} $places_before {
  if { ![dict exists $places_after $name] } {
    lappend changed "$name removed"
  } elseif { [dict get $places_after $name] ne $place } {
    lappend changed "$name changed from {$place} to {[dict get $places_after $name]}"
  }
}
dict for {name place} $places_after {
  if { ![dict exists $places_before $name] } {
    lappend changed "$name added ([lindex $place 0])"
  }
}
foreach item [lrange $changed 0 19] {
  puts "spare eco: cell $item"
}
if { [llength $changed] > 0 } {
  utl::error FLW 982 "[llength $changed] cells were added, removed, moved or resized."
}
puts "spare eco: [dict size $places_after] cells, none added, removed, moved or resized"

if { $violations > 0 } {
  utl::error FLW 983 "The router left $violations violations."
}
if { ![design_is_routed] } {
  utl::error FLW 984 "The design has unrouted nets after the change."
}

# Write the database with its routing obstructions and the DEF without them, as the
# flow's final stage does, so that the two DEFs differ only in the touched nets
write_db $::env(ECO_DB_OUT)
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "spare eco: [llength $obstructions] routing obstructions left out of the DEF"
write_def $::env(ECO_DEF_OUT)
puts "spare eco: wrote $::env(ECO_DEF_OUT) and $::env(ECO_DB_OUT) in\
  [format %.1f [expr { ([clock milliseconds] - $started) / 1000.0 }]] s"
