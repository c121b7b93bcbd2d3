# After the slice's global placement: the region released, the macro clock gates, then the spare gates
source [file join $::env(IPE_SCRIPTS_DIR) top_release_regions.tcl]
source [file join $::env(IPE_SCRIPTS_DIR) macro_gates.tcl]
source [file join $::env(IPE_SCRIPTS_DIR) spare_gates.tcl]
