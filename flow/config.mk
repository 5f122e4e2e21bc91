export DESIGN_NAME = mozarkite_xic
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOORPLAN_OUT ?= $(WORK_HOME)/floorplan
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# corners, with the macro views in each
export CORNERS = slow fast
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which
# stops repair_design (RSZ-0169); the flow reads a run-time copy with 64 fF.
export VIEWS ?= $(WORK_HOME)/views
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lib/../lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8690
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
include $(FLOORPLAN_OUT)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.62
# Extraction after routing raised wide settings nets past the flops' 300 fF
# and a BIST bus pin past its slew limit, so repair aims 20% below both.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/buffer_padding.tcl
export SCAN_CHAINS = 8

# clock tree
# Sinks and leaves within the kit's fanout limit of 8. Segments of 300 um
# cost one buffer stage each, which keeps the insertion delay under 3.0 ns
# across a band 2,780 um wide. Leaves are buf_4 and the rest of the tree
# buf_8, sized to their loads (doc/floorplan.rst, Clock tree). CTS_ARGS
# replaces the separate settings, so they are repeated in it.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_roots.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 300 \
                  -buf_list "sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export FLOW_SDC = $(PROJECT_ROOT)/constraints/flow.sdc
# hold margin over the 50 ps uncertainty, against extraction at sign-off
export HOLD_SLACK_MARGIN = 0.08

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# A diode beside each SRAM input and beside each gate that an SRAM output
# drives, placed before global routing (flow/macro_diodes.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/macro_diodes.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/decap.tcl
# No antenna repair rounds after detailed routing: the eco stage's last
# step repairs them all (flow/antenna_wire.tcl). In run signoff_r13 the
# reroute of the first round stayed in one worker's rule check setup
# (FlexGCWorker init) for over 45 minutes at 70% of an iteration, on a
# database that the same router version had routed to 0 violations.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# decap cells break M1.b once placed after detailed routing: plain fill only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# reports; the clock multiplexers' select makes report_checks -from run without end
export SKIP_REPORT_METRICS = 1
