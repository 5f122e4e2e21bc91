include = "signoff/mozarkite_xic.limits.toml"
design = "design.json"
# 57,000 cells and twelve macros on 5.1 mm2: every tool gets four times its time-out
patience = 4

# the flow's build folder, as make's BUILD (signoff run ... -D build=FOLDER),
# and the flow variant of the layout: eco after the change on the routed
# block, base for the flow's own routing
[vars]
build = "build"
variant = "eco"

[files]
synth = "$build/orfs/results/ihp-sg13g2/mozarkite_xic/base/1_2_yosys.v"
odb = "$build/orfs/results/ihp-sg13g2/mozarkite_xic/$variant/6_final.odb"
gds = "$build/orfs/results/ihp-sg13g2/mozarkite_xic/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tests/models/sram_512x64_checked.v"]

[[timing.macro_pin]]
name = ["*/u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for 64 fF; both SDCs hold the pins to 0.064 pF"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched by placement; the scan ports stand in the RTL with outputs tied low"

# test modes come first: there the reset pins bypass their synchronizers
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["pix_rst_n", "ring_rst_n", "trst_n"]
reason = "in scan shift the tester drives the reset trees directly, pix_rst_n and ring_rst_n through the synchronizers' bypass multiplexers, timed on tck"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["trst_n"]
to = ["u_tap_ctrl*state*", "u_tap_ctrl*instruction*", "u_tap_ctrl*ir_shift*", "u_tap_ctrl*tdo*", "u_tap_ctrl*bist_start*"]
reason = "IEEE 1149.1 reset of the TAP, released without a synchronizer; tms is high at the first tck edge after the release, where each of these registers loads its own reset value in Test-Logic-Reset, so a release near that edge changes nothing"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pix_rst_n", "ring_rst_n", "trst_n"]
reason = "asynchronous assertion, release through a two-flop synchronizer of the reset's own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*cfg_req*"]
reason = "commit request level into the pixel domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node*sh_*", "u_ring_node*weight*", "u_ring_node*decay*", "u_ring_node*entry*"]
reason = "shadow registers, stable while a load is in progress and copied only under the synchronized commit request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_pixel*cfg_ack*", "u_config_pixel*cfg_busy*", "u_config_pixel*status_flags*"]
reason = "acknowledge, load-busy and sticky status levels into the ring node"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_ctrl*bist_start*"]
reason = "BIST start pulse, one tck period long, into the pixel domain, where the controller takes its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist*done*", "u_mbist*fail*"]
reason = "BIST done and fail levels into the TAP"

# The chip's taps land on the grid's TopMetal1 pads, three a rail on the
# north edge and two on the south edge. The sources lines are written by
# scripts/power_sources.py (make power-sources) from the floorplan's pads,
# and scripts/check_floorplan.py fails when they no longer lie on them.
[power]
mode = "func"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["TopMetal1", 700.58, 1857.32], ["TopMetal1", 1400.58, 1857.32], ["TopMetal1", 2100.58, 1857.32],
               ["TopMetal1", 945.58, 10.00], ["TopMetal1", 1855.58, 10.00]]
sources.VSS = [["TopMetal1", 683.08, 1857.32], ["TopMetal1", 1383.08, 1857.32], ["TopMetal1", 2118.08, 1857.32],
               ["TopMetal1", 928.08, 10.00], ["TopMetal1", 1873.08, 10.00]]

# record bits 127:117 are reserved and ignored by the block
[[allow]]
what = "unread_input"
names = ["st_data[117]", "st_data[118]", "st_data[119]", "st_data[120]", "st_data[121]", "st_data[122]", "st_data[123]", "st_data[124]", "st_data[125]", "st_data[126]", "st_data[127]"]
reason = "the state record's reserved bits 127:117, which the interface says the block ignores"

# release 1.2: the clock tree 40% below release 1.1's 34.5 mW, and the total
# lowered by that saving, from 163.3 mW with about 1.5 mW to spare
[[goal]]
figure = "clock_power_mw"
max = 20.7

[[goal]]
figure = "power_mw"
max = 151
