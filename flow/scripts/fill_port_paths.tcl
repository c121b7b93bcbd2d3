# Fill port paths

# Nets and gates from the fill inputs to the port stage's registers
proc fill_port_paths {} {
  set nets {}
  set cells {}
  set frontier [get_nets -of_objects [get_ports {fill_valid fill_data[*] fill_addr[*]}]]
  while { [llength $frontier] } {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [$load instance]
        if { [get_property $cell is_sequential] } {
          continue
        }
        lappend cells $cell
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set frontier $next
  }
  return [list $nets $cells]
}
