# Macro clock gate estimate

proc fail {message} {
  puts "macro gate estimate: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is not given"
  }
  return $::env($name)
}

# Check the inputs before reading any of them
set corner [setting ESTIMATE_CORNER]
set design [setting ESTIMATE_DESIGN]
set libraries [setting ESTIMATE_LIBS]
set netlist [setting ESTIMATE_NETLIST]
set spef [setting ESTIMATE_SPEF]
set sdc [setting ESTIMATE_SDC]
set output [setting ESTIMATE_OUTPUT]
foreach path [concat $libraries [list $netlist $spef $sdc]] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# Read the routed level at one corner
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
if {![link_design -no_black_boxes $design]} {
  fail "$design does not link"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Find the macros and the registers
set macros [get_cells -quiet -filter "ref_name =~ fake*"]
if {[llength $macros] == 0} {
  fail "no macro found in $design"
}
set register_pins [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set sum 0.0
set count 0
foreach pin $register_pins {
  set cell [get_property $pin instance]
  if {[string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} {
  fail "no register clock arrival found"
}
set mean [expr {$sum / $count}]
puts [format "macro gate estimate: %s %s, %d register clock pins, mean arrival %.1f ps" $corner $design $count $mean]

# Report each macro's clock arrival and its worst paths
set stream [open $output w]
puts $stream [format "corner %s design %s registers %d mean_arrival_ps %.1f" $corner $design $count $mean]
puts $stream "macro clock_pin arrival_ps enable_setup_ps input_setup_ps input_hold_ps read_setup_ps"
foreach macro $macros {
  set name [get_property $macro full_name]
  set ref [get_property $macro ref_name]
  foreach clock_pin [dict get {fakeram_256x64 clk fakeram_256x128 clk fakeregfile_128x64 {wclk rclk}} $ref] {
    set pin [get_pins $name/$clock_pin]
    set arrival [get_property $pin arrival_max_rise]
    set enables [dict get {clk {ce_in} wclk {wen_in} rclk {ren_in}} $clock_pin]
    set enable_slack 1e9
    foreach enable $enables {
      set slack [get_property [get_pins $name/$enable] slack_max]
      set enable_slack [expr {min($enable_slack, $slack)}]
    }
    set input_setup 1e9
    set input_hold 1e9
    foreach input [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $input is_clock]} {
        continue
      }
      set related [expr {[string match *raddr* [get_property $input full_name]] || [string match *ren* [get_property $input full_name]] ? "rclk" : "wclk"}]
      if {$ref ne "fakeregfile_128x64" || $related eq $clock_pin} {
        set setup [get_property $input slack_max]
        set hold [get_property $input slack_min]
        if {$setup ne "INF"} {
          set input_setup [expr {min($input_setup, $setup)}]
        }
        if {$hold ne "INF"} {
          set input_hold [expr {min($input_hold, $hold)}]
        }
      }
    }
    set read_setup 1e9
    if {$clock_pin ne "wclk"} {
      set path [find_timing_paths -from $pin -path_delay max -group_path_count 1]
      if {[llength $path]} {
        set read_setup [get_property [lindex $path 0] slack]
      }
    }
    set read_text [expr {$read_setup < 1e9 ? [format "%.1f" $read_setup] : "n/a"}]
    puts $stream [format "%s %s %.1f %.1f %.1f %.1f %s" $name $clock_pin $arrival $enable_slack $input_setup $input_hold $read_text]
  }
}
close $stream
puts "macro gate estimate: written $output"
