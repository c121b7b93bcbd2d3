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

# Open the incremental session before any edit, so the router sees every connection change
global_route -start_incremental

# Apply the edits
set edits_file [open $::env(ECO_EDITS)]
set edit_lines [split [read $edits_file] \n]
close $edits_file

set touched [dict create]
set edited_insts [dict create]
set held_insts [dict create]
set held_nets [dict create]
set line_number 0
foreach line $edit_lines {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {(^|\s)#.*$} $line {}]]
  if { [llength $words] == 0 } {
    continue
  }
  set where "$::env(ECO_EDITS):$line_number"
  set words [lassign $words verb]
  switch -- $verb/[llength $words] {
    level/1 {
      if { [lindex $words 0] ne $level } {
        utl::error FLW 970 "$where: the edits are for [lindex $words 0], the database holds $level."
      }
      continue
    }
    net/1 {
      set name [lindex $words 0]
      if { [$block findNet $name] ne "NULL" } {
        utl::error FLW 971 "$where: net $name exists already."
      }
      odb::dbNet_create $block $name
      dict set touched $name created
      continue
    }
    connect/3 {
      lassign $words inst_name pin_name net_name
    }
    disconnect/2 {
      lassign $words inst_name pin_name
      set net_name ""
    }
    default {
      utl::error FLW 972 "$where: cannot read '[string trim $line]'."
    }
  }

  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 973 "$where: no instance $inst_name."
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    utl::error FLW 974 "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name."
  }
  if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
    utl::error FLW 975 "$where: $inst_name/$pin_name is a [[$iterm getMTerm] getSigType] pin."
  }
  set net "NULL"
  if { $net_name ne "" } {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      utl::error FLW 976 "$where: no net $net_name."
    }
  }
  set old_net [$iterm getNet]
  if { $net_name eq "" && $old_net eq "NULL" } {
    utl::error FLW 977 "$where: $inst_name/$pin_name is on no net."
  }

  # Lift don't-touch for the edit, and keep the flags to set them back afterwards
  if { ![dict exists $held_insts $inst_name] } {
    dict set held_insts $inst_name [$inst isDoNotTouch]
  }
  $inst setDoNotTouch 0
  foreach item [list $old_net $net] {
    if { $item ne "NULL" } {
      if { ![dict exists $held_nets [$item getName]] } {
        dict set held_nets [$item getName] [$item isDoNotTouch]
      }
      $item setDoNotTouch 0
      if { ![dict exists $touched [$item getName]] } {
        dict set touched [$item getName] edited
      }
    }
  }

  if { $old_net ne "NULL" } {
    $iterm disconnect
  }
  if { $net ne "NULL" } {
    $iterm connect $net
  }
  dict set edited_insts $inst_name 1
  puts "spare eco: $inst_name/$pin_name [expr { $old_net eq {NULL} ? {-} : [$old_net getName] }] ->\
    [expr { $net_name eq {} ? {-} : $net_name }]"
}
if { [dict size $edited_insts] == 0 } {
  utl::error FLW 978 "$::env(ECO_EDITS) holds no connection change."
}

# Check drivers and loads of every touched net
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] in {OUTPUT INOUT} } {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {INPUT INOUT} } {
      lappend drivers [$bterm getName]
    } else {
      incr loads
    }
  }
  if { [llength $drivers] > 1 } {
    utl::error FLW 979 "Net $name has [llength $drivers] drivers: $drivers."
  }
  if { $loads > 0 && [llength $drivers] == 0 } {
    utl::error FLW 980 "Net $name has $loads loads and no driver."
  }
  dict set touched $name [list [dict get $touched $name] [llength $drivers] $loads]
}

# Leave no input of an edited cell open
foreach inst_name [dict keys $edited_insts] {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL" } {
      utl::error FLW 981 "Input $inst_name/[$mterm getName] is left open."
    }
  }
}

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
