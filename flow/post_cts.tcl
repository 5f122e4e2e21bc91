source $::env(PROJECT_ROOT)/flow/clock_fanout.tcl
source $::env(PROJECT_ROOT)/flow/clock_reach.tcl
source $::env(PROJECT_ROOT)/flow/clock_sizing.tcl
source $::env(PROJECT_ROOT)/flow/clock_names.tcl
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
source $::env(PROJECT_ROOT)/flow/buffer_padding.tcl
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# With test_mode free, tck and the functional clocks both reach the pixel
# and ring registers through the clock multiplexers, which pass one or the
# other, never both. Paths between them are artefacts of timing both modes
# at once, so the groups are exclusive for repair. The groups also hide a
# real path from ring_clk into a TAP scan neighbour, and the mode budgets of
# the test ports, so hold is repaired again in each sign-off mode after this
# step (flow/mode_hold.tcl).
set_clock_groups -physically_exclusive -group tck -group {pix_clk ring_clk}

# In scan shift every other port is timed on tck (constraints/shift.sdc).
# Those budgets are added here, where the groups keep them from the
# functional clocks, so that hold repair on the ports also sees their
# functional setup paths: repaired in a session of its own, a shift hold
# buffer at pix_in_valid cost 0.71 ns of functional setup.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]
set functional_inputs [get_ports {pix_in_* st_valid st_data[*] st_sof wb_ready ring_in_*}]
set functional_outputs [get_ports {pix_out_* st_ready wb_valid wb_data[*] wb_keep[*] wb_sof[*] ring_out_*}]
set_input_delay {*}$test -max 20.0 -add_delay $functional_inputs
set_input_delay {*}$test -min 0.0 -add_delay $functional_inputs
set_output_delay {*}$test -max 20.0 -add_delay $functional_outputs
set_output_delay {*}$test -min 0.0 -add_delay $functional_outputs

# The crossing bounds of the functional constraints (set_max_delay between
# the clocks) outrank the groups, and would hold the tck budgets above to a
# pix_clk period, so the crossings are cut here. Sign-off times them in func.
set_false_path -from [get_clocks tck] -to [get_clocks {pix_clk ring_clk}]
set_false_path -from [get_clocks {pix_clk ring_clk}] -to [get_clocks tck]

# test_mode is static in either mode, so its path through the scan output
# gates is never timed
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[*]}]

estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/slew_sizing.tcl
repair_timing_helper
detailed_placement
