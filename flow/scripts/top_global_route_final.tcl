# Top global route after repair

# Route every net again with the congestion iterations, since the incremental routes
# of the repair buffers are left where they first fall and overflow along the bands
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

# Release the fill port paths, which the clock tree step kept from later repair,
# so that the timing ECO on the routed wires can size and pad them
source [file join $::env(IPE_SCRIPTS_DIR) fill_port_paths.tcl]
lassign [fill_port_paths] port_nets port_cells
unset_dont_touch $port_nets
unset_dont_touch $port_cells
puts "global route: [llength $port_nets] fill port nets and [llength $port_cells] gates released"
