# Scan chains of the routed layout

proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(SCAN_SDC)
set block [ord::get_db_block]
set design [$block getName]

# Read the chains of the hard blocks
set block_chains {}
foreach {master path} $::env(SCAN_BLOCKS) {
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^chain (\d+) \S+ scan_out\[(\d+)\] flops (\d+) latches (\d+) clock \S+ inverting (yes|no)$} $line \
          -> index output flops latches inverting] } {
      dict set block_chains $master $index [list $output $flops $latches [expr { $inverting eq "yes" }]]
    } elseif { [string trim $line] ne "" && ![string match "#*" $line] && ![regexp {^order \d+ } $line] } {
      fail "$path has a line not understood: $line"
    }
  }
  close $stream
  if { ![dict exists $block_chains $master] } {
    fail "$path lists no chain of $master"
  }
}

# Note the shift clock of every register
set register_clocks {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict lappend register_clocks [[sta::sta_to_db_inst [$pin instance]] getName] [get_name $clock]
  }
}

# Find the chain elements that a net reaches through buffers and inverters. A
# step of the top's chains passes up to 10 repair and hold buffers.
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0 0]]
  set seen {}
  while { [llength $pending] } {
    lassign [lindex $pending end] net inverted depth
    set pending [lrange $pending 0 end-1]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] || $depth > 64 } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
        lappend found [list port $index $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set instance [$iterm getInst]
      set master [$instance getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
        lappend found [list block [list $instance $index] $inverted]
      } elseif { [string match SDF* $cell] && $pin eq "SI" } {
        lappend found [list flop $instance $inverted]
      } elseif { [regexp {^D[HL]L} $cell] && $pin eq "D" } {
        lappend found [list latch $instance $inverted]
      } elseif { [regexp {^(BUF|HB)} $cell] && $pin eq "A" } {
        lappend pending [list [[$instance findITerm Y] getNet] $inverted [expr { $depth + 1 }]]
      } elseif { [string match INV* $cell] && $pin eq "A" } {
        lappend pending [list [[$instance findITerm Y] getNet] [expr { !$inverted }] [expr { $depth + 1 }]]
      }
    }
  }
  return $found
}

# Trace every chain from its scan input
set inputs {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend inputs $index
  }
}
set chains {}
foreach index [lsort -integer $inputs] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inverted 0
  set flops 0
  set latches 0
  set clocks {}
  set own 0
  set parts {}
  while { 1 } {
    set found [chain_loads $net]
    if { [llength $found] != 1 } {
      fail "chain scan_in\[$index\] reaches [llength $found] elements after $flops flops at net [$net getName]"
    }
    lassign [lindex $found 0] kind element step
    set inverted [expr { $inverted ^ $step }]
    if { $kind eq "port" } {
      break
    }
    if { $kind eq "block" } {
      lassign $element instance inner
      set master [[$instance getMaster] getName]
      if { ![dict exists $block_chains $master $inner] } {
        fail "chain scan_in\[$index\] enters chain $inner of [$instance getName], which $master does not list"
      }
      lassign [dict get $block_chains $master $inner] output inner_flops inner_latches inner_inverted
      if { $own > 0 } {
        lappend parts "flops $own"
      }
      lappend parts "[$instance getName] chain $inner flops $inner_flops"
      set own 0
      incr flops $inner_flops
      incr latches $inner_latches
      set inverted [expr { $inverted ^ $inner_inverted }]
      foreach pin [get_pins -of_objects [get_cells [$instance getName]] -filter "direction == input"] {
        lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
      }
      set net [[$instance findITerm "scan_out\[$output\]"] getNet]
      continue
    }
    set name [$element getName]
    if { [dict exists $register_clocks $name] } {
      lappend clocks {*}[dict get $register_clocks $name]
    } else {
      lappend clocks none
    }
    if { $kind eq "flop" } {
      incr flops
      incr own
      set inverted [expr { !$inverted }]
      set net [[$element findITerm QN] getNet]
    } else {
      incr latches
      set net [[$element findITerm Q] getNet]
    }
  }
  set clocks [lsort -unique $clocks]
  if { [llength $clocks] != 1 || $clocks eq "none" } {
    fail "chain scan_in\[$index\] is clocked by [join $clocks {, }] in shift"
  }
  if { $own > 0 || [llength $parts] == 0 } {
    lappend parts "flops $own"
  }
  lappend chains [list $index $element $flops $latches $clocks $inverted $parts]
}

# Write the chains
set stream [open $::env(SCAN_OUT) w]
puts $stream "# $design scan chains in shift mode, traced from [file tail $::env(LAYOUT_ODB)]"
foreach clock [all_clocks] {
  puts $stream "# [get_name $clock] at the port [join [lmap pin [get_property $clock sources] {get_full_name $pin}] {, }],\
    period [format %.0f [get_property $clock period]] ps"
}
puts $stream "# chain, scan input, scan output, flops at the ports, lockup latches, shift clock, whether the output is inverted"
foreach chain $chains {
  lassign $chain index output flops latches clock inverted
  puts $stream "chain $index scan_in\[$index\] scan_out\[$output\] flops $flops latches $latches clock $clock\
    inverting [expr { $inverted ? "yes" : "no" }]"
}
puts $stream "# each chain's order from its scan input: flops of $design, then any block chain that it leads into"
foreach chain $chains {
  puts $stream "order [lindex $chain 0] [join [lindex $chain 6] {, }]"
}
close $stream
set lengths [lmap chain $chains {lindex $chain 2}]
puts "views: [llength $chains] chains, [tcl::mathop::+ {*}$lengths] flops, longest\
  [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths], in $::env(SCAN_OUT)"

# Hold the chains to what the scan shift testbench expects
set stream [open $::env(SCAN_TESTBENCH)]
set testbench [read $stream]
close $stream
foreach name {INPUT_BIT OUTPUT_BIT LENGTH INVERT} {
  if { ![regexp "localparam int $name \\\[CHAINS\\\] = '\\{(\[0-9, \]*)\\};" $testbench -> values] } {
    fail "$::env(SCAN_TESTBENCH) has no $name list"
  }
  set expected($name) [split [string map {" " ""} $values] ","]
}
set differences 0
if { [llength $expected(INPUT_BIT)] != [llength $chains] } {
  fail "$::env(SCAN_TESTBENCH) shifts [llength $expected(INPUT_BIT)] chains, the layout has [llength $chains]"
}
foreach chain $chains input $expected(INPUT_BIT) output $expected(OUTPUT_BIT) length $expected(LENGTH) \
    invert $expected(INVERT) {
  set traced [list [lindex $chain 0] [lindex $chain 1] [lindex $chain 2] [lindex $chain 5]]
  if { $traced ne [list $input $output $length $invert] } {
    puts "views: chain scan_in\[[lindex $chain 0]\] traced as input, output, length, inversion $traced,\
      the testbench expects $input $output $length $invert"
    incr differences
  }
}
if { $differences } {
  fail "$differences chains differ from $::env(SCAN_TESTBENCH)"
}
puts "views: PASS every chain agrees with $::env(SCAN_TESTBENCH)"
