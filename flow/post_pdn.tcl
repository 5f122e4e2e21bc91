source $::env(PROJECT_ROOT)/flow/via_trim.tcl
source $::env(PROJECT_ROOT)/flow/supply_pads.tcl
