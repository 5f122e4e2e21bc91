# Hold repair in one sign-off mode after the tree. The flow repairs with
# test_mode free and the test clock exclusive to the functional ones, which
# leaves out the paths that only a single mode shows: the ring clock into the
# TAP's scan neighbours in func, and the test ports and trst_n against the
# mean tck arrival of the whole scan tree in shift. Each mode runs in a
# session of its own, since a second read_sdc would add to the first.

source $::env(PROJECT_ROOT)/flow/corners.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts [format "before: hold %.3f ns, setup %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
report_checks -path_delay min -group_path_count 5 -format end
# Only misses are repaired. The flow's repair already left 0.08 ns, and a
# margin here put a shift hold buffer on pix_in_valid, ahead of its fanout
# tree, which cost 0.71 ns of functional setup that this session cannot see.
repair_timing -hold -hold_margin 0.0 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "after: hold %.3f ns, setup %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(OUT)
