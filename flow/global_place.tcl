source $::env(PROJECT_ROOT)/flow/capture_flops.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/tie_share.tcl
