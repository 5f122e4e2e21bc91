source /opt/signoff/sdc.tcl

# clocks
create_clock -name pix_clk -period 8.69 [get_ports pix_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode
# the clock multiplexers at the pix_clk and ring_clk roots select the
# functional clocks, and the reset synchronizers drive the reset trees
set_case_analysis 0 [get_ports test_mode]
# scan shift is off in functional operation, so no flip-flop takes its scan input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# macro outputs
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit
# slip for 64 fF that no net can meet, so the pins are held to 64 fF here.
set_max_capacitance 0.064 [get_pins */u_macro/A_DOUT*]

# pix_clk: pixel input, west
set pix [at_mean_arrival pix_clk]
set_input_delay {*}$pix -max 3.9 [get_ports pix_in_*]
set_input_delay {*}$pix -min 0.0 [get_ports pix_in_*]

# pix_clk: pixel output, east
set_output_delay {*}$pix -max 3.5 [get_ports pix_out_*]
set_output_delay {*}$pix -min 0.0 [get_ports pix_out_*]

# pix_clk: state records and write-back, north
set dram_inputs [get_ports {st_valid st_data[*] st_sof wb_ready}]
set dram_outputs [get_ports {st_ready wb_valid wb_data[*] wb_keep[*] wb_sof[*]}]
set_input_delay {*}$pix -max 4.35 $dram_inputs
set_input_delay {*}$pix -min 0.0 $dram_inputs
set_output_delay {*}$pix -max 4.35 $dram_outputs
set_output_delay {*}$pix -min 0.0 $dram_outputs

# ring_clk: register ring, south
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# tck: test access, south
set test [at_mean_arrival tck]
set test_inputs [get_ports {tms tdi scan_en scan_in[*]}]
set test_outputs [get_ports {tdo scan_out[*]}]
set_input_delay {*}$test -max 20.0 $test_inputs
set_input_delay {*}$test -min 0.0 $test_inputs
set_output_delay {*}$test -max 20.0 $test_outputs
set_output_delay {*}$test -min 0.0 $test_outputs

# asynchronous resets
# pix_rst_n and ring_rst_n only reach the first stages of their own
# synchronizers, so assertion is bounded to one period of the domain and the
# removal check belongs to the synchronizer.
set_max_delay 8.69 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
# ring reset: as pix_rst_n, one ring_clk period
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
# TAP reset
# trst_n reaches the TAP registers and the status synchronizers directly.
# One tck period from the pin bounds their release, so every edge a period or
# more after trst_n rises is taken. Removal is not checked, because tms is
# high at the first edge after the release, where each TAP register loads its
# own reset value in Test-Logic-Reset whether it is released or not.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# crossings
# The three clocks are asynchronous. Every crossing ends in a two-flop
# synchronizer or in registers loaded under a synchronized qualifier, so each
# is bounded to one period of the faster clock of the pair, which keeps the
# handshake latency that the configuration and BIST sequences count on.
# Into the pixel domain go the commit request and the shadow registers, which
# hold still while a load is in progress and are copied only under the
# synchronized request, so they need the same bound as the request.
set_max_delay 8.69 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# acknowledge, load-busy and status levels into the ring node's synchronizers
set_max_delay 8.69 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]
# BIST start pulse into the pixel domain
set_max_delay 8.69 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks pix_clk]
# BIST done and fail levels into the TAP's synchronizers
set_max_delay 8.69 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks tck]
# No logic joins the ring node and the TAP. Only a scan neighbour can, and
# whether one does depends on the placement, so such a path is left to be
# timed as between related clocks (10 ns at the closest edges).
