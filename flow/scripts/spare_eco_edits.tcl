# Spare edit file reader for the metal-only change and its estimate

# Apply an edit file to the block. Returns the touched nets (name -> how, drivers,
# loads), the edited instances and the don't-touch flags to set back.
proc ipe_apply_spare_edits { block level edits_path } {
  set edits_file [open $edits_path]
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
    set where "$edits_path:$line_number"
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
    utl::error FLW 978 "$edits_path holds no connection change."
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

  return [list $touched $edited_insts $held_insts $held_nets]
}
