set "::so::activity(clk)" {2.8e+09 0.5}
set "::so::activity(u_ram.u_macro.clk)" {7e+08 0.125}
set "::so::activity(u_ram.u_macro.ce_in)" {1e+08 0.25}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
}
