# Top clock tree finish

# The tree is built: keep the spare flops from repair again
source [file join $::env(IPE_SCRIPTS_DIR) spare_cells.tcl]
ipe_spare_keep_flops 1

# Report the driver of each slice and reorder bank clock pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach pin {clk rclk wclk} {
    set clock_iterm [$inst findITerm $pin]
    if { $clock_iterm eq "NULL" } {
      continue
    }
    set net [$clock_iterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      utl::error FLW 932 "[$inst getName]/$pin has no clock driver on [$net getName]."
    }
    puts "clock tree: [$inst getName]/$pin on [$net getName] from [$driver getName] ([[$driver getMaster] getName])"
  }
}

# Registers below a tree net, through the tree's buffers and clock gates
proc tree_sinks { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master] } {
      lappend pins {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif { [string match ICG* $master] } {
      lappend pins {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Mean arrival of a list of pins at the slow and the fast corner, without the
# derates. The session holds both corners, so the late arrival is the slow
# corner's and the early one the fast corner's.
proc mean_arrival { pins } {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { $late ne "" && $early ne "" } {
      set slow [expr { $slow + $late / 1.05 }]
      set fast [expr { $fast + $early / 0.95 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 934 "No clock arrival on [llength $pins] pins."
  }
  return [list [expr { $slow / $count }] [expr { $fast / $count }]]
}

# The slice's registers arrive their own mean insertion after its clock pin, as
# measured on its routed layout when its views were written
proc slice_insertion { corner } {
  set path $::env(SLICE_VIEWS)/ipe_slice_$corner.insertion
  if { ![file exists $path] } {
    utl::error FLW 933 "$path is missing: write the slice's views first."
  }
  set stream [open $path]
  set value [string trim [read $stream]]
  close $stream
  return $value
}

set ::slice_clock_insertion [list [slice_insertion slow] [slice_insertion fast]]
puts [format "clock trunk: slice insertion %.1f slow, %.1f fast" {*}$::slice_clock_insertion]

# Arrival of a group: its registers' mean, or a slice's clock pin and its insertion
proc group_arrival { group } {
  set block [ord::get_db_block]
  set tap [$block findInst [dict get $::clock_taps $group]]
  set net [[$tap findITerm Y] getNet]
  if { [string match u_slice* $group] } {
    lassign [mean_arrival [get_pins $group/clk]] slow fast
    lassign $::slice_clock_insertion slow_insertion fast_insertion
    return [list [expr { $slow + $slow_insertion }] [expr { $fast + $fast_insertion }]]
  }
  if { [string match *u_macro $group] } {
    return [mean_arrival [get_pins $group/*clk]]
  }
  return [mean_arrival [tree_sinks $net]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put one delay cell in front of a group's tap
proc add_delay_cell { group } {
  set block [ord::get_db_block]
  set tap [$block findInst [dict get $::clock_taps $group]]
  set tap_input [$tap findITerm A]
  set feed_net [$tap_input getNet]
  set delay_net [odb::dbNet_create $block "clock_delay_${::delay_cells}_net"]
  $delay_net setSigType CLOCK
  set delay [odb::dbInst_create $block $::delay_master "clock_delay_$::delay_cells"]
  [$delay findITerm A] connect $feed_net
  [$delay findITerm Y] connect $delay_net
  $tap setDoNotTouch 0
  $tap_input disconnect
  $tap_input connect $delay_net
  $tap setDoNotTouch 1
  lassign [$tap getLocation] tap_x tap_y
  $delay setLocation $tap_x $tap_y
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  incr ::delay_cells
}

# Delay each early group at its tap, one cell a round, until it meets the latest
# group at both corners within half a cell. The cells' delay scales from the slow to
# the fast corner a little unlike the slices' trees, so each cell is added only where
# it brings the group closer on the mean of both corners.
set ::delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set ::delay_cells 0
set cell_delay {14.6 9.0}
set arrivals [dict create]
dict for {group tap} $::clock_taps {
  dict set arrivals $group [group_arrival $group]
}
set target_slow 0.0
set target_fast 0.0
dict for {group arrival} $arrivals {
  if { $group eq $::port_group } {
    continue
  }
  lassign $arrival slow fast
  set target_slow [expr { max($target_slow, $slow) }]
  set target_fast [expr { max($target_fast, $fast) }]
}
puts [format "clock trunk: target %.1f slow, %.1f fast" $target_slow $target_fast]
for { set round 0 } { $round < 60 } { incr round } {
  set added 0
  dict for {group arrival} $arrivals {
    if { $group eq $::port_group } {
      continue
    }
    lassign $arrival slow fast
    set need [expr { (($target_slow - $slow) / [lindex $cell_delay 0] + ($target_fast - $fast) / [lindex $cell_delay 1]) / 2 }]
    if { $need < 0.5 } {
      continue
    }
    add_delay_cell $group
    incr added
  }
  if { $added == 0 } {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  dict for {group tap} $::clock_taps {
    dict set arrivals $group [group_arrival $group]
  }
  puts "clock trunk: round $round, $added delay cells added"
}

# Registers below every register tap and clock gate
set register_pins {}
dict for {group tap} $::clock_taps {
  if { [string match u_slice* $group] || [string match *u_macro $group] } {
    continue
  }
  lappend register_pins {*}[tree_sinks [[[$block findInst $tap] findITerm Y] getNet]]
}

# Bring the fill port stage to the registers' mean, not to the latest group. The
# sign-off counts the fill port's 390 ps from the register nearest that mean at
# each corner, so a stage that stands after it at FF takes hold buffers there,
# and each costs about 2.5 times its delay at SS.
for { set round 0 } { $round < 60 } { incr round } {
  lassign [mean_arrival $register_pins] mean_slow mean_fast
  lassign [dict get $arrivals $::port_group] slow fast
  set need [expr { (($mean_slow - $slow) / [lindex $cell_delay 0] + ($mean_fast - $fast) / [lindex $cell_delay 1]) / 2 }]
  puts [format "clock trunk: fill port stage at %.1f slow, %.1f fast, registers' mean %.1f slow, %.1f fast" \
    $slow $fast $mean_slow $mean_fast]
  if { $need < 0.5 } {
    break
  }
  for { set cell 0 } { $cell < round($need) } { incr cell } {
    add_delay_cell $::port_group
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  dict set arrivals $::port_group [group_arrival $::port_group]
}
dict for {group arrival} $arrivals {
  puts [format "clock trunk: %s arrives at %.1f slow, %.1f fast" $group {*}$arrival]
}
puts "clock trunk: $::delay_cells delay cells"

# Delay the AXI tree behind its clock mux until the AXI registers are clocked
# with the core registers. Both clocks arrive in phase, and the tree builder
# balances each tree alone, so the short AXI tree would otherwise lead the core
# tree by the whole trunk across the die on every path between the two domains.
# Behind the mux the delay also serves scan_clk in shift mode, which reaches
# both muxes from one port.
proc register_clock_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [expr { $total / max($count, 1) }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set mux_net [[[$block findInst u_axi_clock_mux.u_select] findITerm Y] getNet]
set axi_loads {}
foreach iterm [$mux_net getITerms] {
  if { [[$iterm getMTerm] getIoType] eq "INPUT" } {
    lappend axi_loads $iterm
  }
}
lassign [[[lindex $axi_loads 0] getInst] getLocation] load_x load_y
set chain_net $mux_net
set delay_cells 0
while { $delay_cells < 40 } {
  set core_arrival [register_clock_arrival core_clk]
  set axi_arrival [register_clock_arrival axi_clk]
  puts [format "clock tree: axi_clk registers %.1f, core_clk registers %.1f, %d delay cells" $axi_arrival $core_arrival $delay_cells]
  if { $core_arrival - $axi_arrival < 0.5 * 1.05 * [lindex $cell_delay 0] } {
    break
  }
  set next_net [odb::dbNet_create $block "axi_clk_delay_$delay_cells"]
  set buffer [odb::dbInst_create $block $delay_master "axi_clk_delay_cell_$delay_cells"]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $next_net
  foreach iterm $axi_loads {
    $iterm disconnect
    $iterm connect $next_net
  }
  $buffer setLocation $load_x $load_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set chain_net $next_net
  incr delay_cells
  global_connect
  estimate_parasitics -placement
}

# Mux input that a port drives, through buffers
proc port_input { mux_name port } {
  set block [ord::get_db_block]
  foreach iterm [[$block findInst $mux_name] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    while { $net ne "NULL" } {
      if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0 } {
        return $iterm
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver [$candidate getInst]
        }
      }
      if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  utl::error FLW 935 "No input of $mux_name is driven from $port."
}

proc input_arrival { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Delay scan_clk into one mux until it reaches both muxes as far apart as clk and
# axi_clk reach them in functional mode, so that the shift trees meet as the
# functional ones do. The clock pins stand on two edges, so the two ports' wires
# to the muxes differ by up to a few hundred microns.
set core_clock_input [port_input u_core_clock_mux.u_select clk]
set core_scan_input [port_input u_core_clock_mux.u_select scan_clk]
set axi_clock_input [port_input u_axi_clock_mux.u_select axi_clk]
set axi_scan_input [port_input u_axi_clock_mux.u_select scan_clk]
set scan_delay_cells 0
while { $scan_delay_cells < 20 } {
  set functional_gap [expr { [input_arrival $axi_clock_input] - [input_arrival $core_clock_input] }]
  set shift_gap [expr { [input_arrival $axi_scan_input] - [input_arrival $core_scan_input] }]
  puts [format "clock tree: axi_clk after clk by %.1f, at the scan inputs by %.1f, %d delay cells" \
    $functional_gap $shift_gap $scan_delay_cells]
  set need [expr { ($functional_gap - $shift_gap) / [lindex $cell_delay 0] }]
  if { abs($need) < 0.5 } {
    break
  }
  set delayed [expr { $need > 0 ? $axi_scan_input : $core_scan_input }]
  set feed_net [$delayed getNet]
  set next_net [odb::dbNet_create $block "scan_clk_delay_$scan_delay_cells"]
  set buffer [odb::dbInst_create $block $delay_master "scan_clk_delay_cell_$scan_delay_cells"]
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $next_net
  set mux [$delayed getInst]
  $mux setDoNotTouch 0
  $delayed disconnect
  $delayed connect $next_net
  $mux setDoNotTouch 1
  lassign [$mux getLocation] mux_x mux_y
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr scan_delay_cells
  global_connect
  estimate_parasitics -placement
}
detailed_placement

# Read the constraints again so that port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(IPE_FLOW_SDC)

# Free scan_en in the layout's own timing so that hold repair also covers the
# shift paths; sign-off times each mode with its own case analysis
unset_case_analysis [get_ports scan_en]

source [file join $::env(IPE_SCRIPTS_DIR) fill_port_paths.tcl]

# Keep hold buffers off the nets that a fill input shares. Each data and address
# bit feeds the port stage's skid register directly and its output register
# through the skid mux, one gate later. A hold buffer on the shared net would
# give the output register the skid register's longer hold delay, and that path
# has little setup slack at SS, so each register's delay goes on its own branch.
set shared_nets {}
foreach port [get_ports {fill_valid fill_data[*] fill_addr[*]}] {
  set port_net [get_nets -of_objects $port]
  lappend shared_nets $port_net
  foreach load [get_pins -of_objects $port_net -filter "direction == input"] {
    lappend shared_nets {*}[get_nets -of_objects [get_pins -of_objects [$load instance] -filter "direction == output"]]
  }
}
set_dont_touch $shared_nets
puts "clock tree: [llength $shared_nets] shared fill input nets kept from hold repair"

# Repair setup and hold on the built tree, with the fill port paths held back
# from hold repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [fill_port_paths] port_nets port_cells
set_dont_touch $port_nets
repair_timing_helper

# Repair hold on the fill port paths alone, to their own margin and with SLVT
# buffers. A hold buffer there adds about 2.5 ps at SS for each ps at FF in RVT
# and under 2 ps in SLVT, and the flow's margin would take all the setup slack
# of the output register's path.
unset_dont_touch $port_nets
set_dont_touch $shared_nets
set slower_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_R}]
set_dont_use $slower_buffers
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(IPE_FILL_HOLD_MARGIN) -verbose
unset_dont_use $slower_buffers
set_dont_use $::env(DONT_USE_CELLS)

# Keep the fill port paths' nets and gates as they are until the global route's
# repair has run. That repair otherwise resizes their hold buffers to faster
# cells for area and cannot pad them again.
lassign [fill_port_paths] port_nets port_cells
set_dont_touch $port_nets
set_dont_touch $port_cells
puts "clock tree: [llength $port_nets] fill port nets and [llength $port_cells] gates kept after their hold repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk
puts "clock tree setup: wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts "clock tree hold: wns [sta::format_time [sta::worst_slack_cmd min] 3]"

# Report the fill port stage's inputs
set port_stage_inputs [get_pins u_fill_router.u_port_stage.*/D]
report_checks -path_delay max -to $port_stage_inputs -group_path_count 3 -format end
report_checks -path_delay min -to $port_stage_inputs -group_path_count 3 -format end
