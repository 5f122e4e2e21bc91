SHELL := bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/mozarkite_xic.toml

ROOT := $(abspath .)
WORK := $(abspath $(BUILD))/orfs
RESULTS := $(WORK)/results/ihp-sg13g2/mozarkite_xic/base
STAMPS := $(WORK)/stamps
ORFS := $(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(ROOT)/flow/config.mk \
        WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(if $(VERILOG_FILES),$(VERILOG_FILES),$(RTL)) constraints/flow.sdc \
                constraints/func.sdc flow/config.mk
FLOORPLAN_INPUTS := flow/floorplan.py flow/pdn.tcl flow/post_pdn.tcl flow/via_trim.tcl flow/supply_pads.tcl flow/tracks.tcl flow/fastroute.tcl \
                    flow/scan_replace.tcl
GLOBAL_PLACE_INPUTS := flow/global_place.tcl flow/capture_flops.tcl flow/scan_stitch.tcl flow/tie_share.tcl
PLACE_INPUTS := flow/config.mk flow/buffer_padding.tcl
CTS_INPUTS := flow/buffer_padding.tcl flow/clock_roots.tcl flow/clock_names.tcl flow/clock_chain.tcl flow/clock_balance.tcl flow/clock_fanout.tcl flow/clock_reach.tcl flow/clock_sizing.tcl flow/post_cts.tcl flow/slew_sizing.tcl flow/mode_hold.tcl flow/corners.tcl \
              constraints/shift.sdc
GLOBAL_ROUTE_INPUTS := flow/fastroute.tcl flow/macro_diodes.tcl
ROUTE_INPUTS := flow/decap.tcl
FINAL_INPUTS := flow/config.mk

.PHONY: synth floorplan place cts global-route route final gds eco ci-flow bench early check-floorplan outline power-sources \
        place-report placement-image layout-image FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
global-route: $(STAMPS)/global_route.done
route: $(STAMPS)/route.done
final gds: $(STAMPS)/final.done

# A stage reruns when the content of its inputs changes: each hash file is
# rewritten only when the digest differs, so make sees a new date only then.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $($(shell echo $* | tr a-z- A-Z_)_INPUTS) $(VERILOG_FILES) | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SRAM_LIBS := $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib)

outline:
	python3 flow/floorplan.py --out $(WORK)/floorplan
	mkdir -p $(WORK)/views
	for lib in $(SRAM_LIBS); do \
	  sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $$lib >$(WORK)/views/$$(basename $$lib); \
	done

$(STAMPS)/synth.done: $(STAMPS)/synth.hash | outline
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.hash | outline
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/floorplan.done $(STAMPS)/global_place.hash | outline
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done $(STAMPS)/place.hash | outline
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# hold in each sign-off mode on its own after the flow's repair, func last so
# that the functional setup is the last one that repair reads
$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.hash | outline
	$(ORFS) do-4_1_cts
	ODB=$(RESULTS)/4_1_cts.odb OUT=$(RESULTS)/4_2_hold_shift.odb SDC=constraints/shift.sdc \
	  VIEWS=$(WORK)/views FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(ROOT) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/mode_hold.tcl 2>&1 | tee $(WORK)/logs/4_2_hold_shift.log
	ODB=$(RESULTS)/4_2_hold_shift.odb OUT=$(RESULTS)/4_cts.odb SDC=constraints/func.sdc \
	  VIEWS=$(WORK)/views FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(ROOT) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/mode_hold.tcl 2>&1 | tee $(WORK)/logs/4_2_hold_func.log
	touch $@

$(STAMPS)/global_route.done: $(STAMPS)/cts.done $(STAMPS)/global_route.hash | outline
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/global_route.done $(STAMPS)/route.hash | outline
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# 6_final.odb, 6_final.v and the GDS as the flow streams it
$(STAMPS)/final.done: $(STAMPS)/route.done $(STAMPS)/final.hash | outline
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# Changes on the routed block, each in a session of its own after an
# extraction of its input: clock nets renamed without slashes, the tree
# builder's delay buffers taken out where the extracted pixel tree reads
# them as skew, the test clock's delay chains trimmed against the extracted
# tree, then electrical and hold repair one sign-off mode a session, in two
# passes, the second acting only where the first left hold short. The final
# views and GDS of the changed database come from a flow variant of their
# own.
ECO := $(WORK)/results/ihp-sg13g2/mozarkite_xic/eco
ECO_INPUTS := flow/eco_retry.sh flow/eco_names.tcl flow/macro_diodes.tcl flow/clock_names.tcl flow/eco.tcl flow/macro_hold.tcl flow/eco_route.tcl flow/antenna_wire.tcl flow/clock_level.tcl flow/clock_trim.tcl flow/clock_chain.tcl flow/corners.tcl flow/extract.tcl \
              flow/fastroute.tcl flow/decap.tcl constraints/func.sdc constraints/shift.sdc
ECO_ENV := FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(ROOT) VIEWS=$(WORK)/views \
           MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/final.done $(STAMPS)/eco.hash | outline
	rm -rf $(ECO) && mkdir -p $(ECO)
	ODB=$(RESULTS)/6_final.odb OUT=$(ECO)/eco_base.odb PROJECT_ROOT=$(ROOT) \
	  openroad -no_init -exit flow/eco_names.tcl 2>&1 | tee $(ECO)/eco_names.log
	ODB=$(ECO)/eco_base.odb ECO_WORK=$(ECO)/level $(ECO_ENV) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/extract.tcl 2>&1 | tee $(ECO)/extract_level.log
	ODB=$(ECO)/eco_base.odb OUT=$(ECO)/eco_level.odb ECO_WORK=$(ECO)/level $(ECO_ENV) \
	  flow/eco_retry.sh $(ECO)/clock_level.log openroad -no_init -threads $(NUM_CORES) -exit flow/clock_level.tcl
	ODB=$(ECO)/eco_level.odb ECO_WORK=$(ECO)/trim $(ECO_ENV) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/extract.tcl 2>&1 | tee $(ECO)/extract_trim.log
	ODB=$(ECO)/eco_level.odb OUT=$(ECO)/eco_trim.odb ECO_WORK=$(ECO)/trim $(ECO_ENV) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/clock_trim.tcl 2>&1 | tee $(ECO)/clock_trim.log
	input=$(ECO)/eco_trim.odb; \
	for step in shift_1 func_1 shift_2 func_2; do \
	  mode=$${step%_*}; \
	  ODB=$$input ECO_WORK=$(ECO)/$$step $(ECO_ENV) \
	    openroad -no_init -threads $(NUM_CORES) -exit flow/extract.tcl 2>&1 | tee $(ECO)/extract_$$step.log; \
	  ODB=$$input OUT=$(ECO)/eco_$$step.odb SDC=constraints/$$mode.sdc ECO_WORK=$(ECO)/$$step $(ECO_ENV) \
	    flow/eco_retry.sh $(ECO)/eco_$$step.log openroad -no_init -threads $(NUM_CORES) -exit flow/eco.tcl; \
	  input=$(ECO)/eco_$$step.odb; \
	done; \
	ODB=$$input OUT=$(ECO)/eco_antenna.odb ECO_WORK=$(ECO)/antenna $(ECO_ENV) \
	  flow/eco_retry.sh $(ECO)/antenna_wire.log openroad -no_init -threads $(NUM_CORES) -exit flow/antenna_wire.tcl; \
	cp $(ECO)/eco_antenna.odb $(ECO)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO)/
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	touch $@

# through global placement, held to the constraints, macros and supplies
ci-flow: $(STAMPS)/global_place.done
	for sdc in flow func shift; do \
	  ODB=$(RESULTS)/3_3_place_gp.odb SDC=constraints/$$sdc.sdc FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(ROOT) \
	    openroad -no_init -exit flow/ci_checks.tcl 2>&1 | tee $(WORK)/ci_checks_$$sdc.log; \
	done

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

early: $(STAMPS)/place.done
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff/early

check-floorplan: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb GP_ODB=$(RESULTS)/3_3_place_gp.odb PROJECT_ROOT=$(ROOT) \
	  openroad -python -exit scripts/check_floorplan.py

# feed points of the sign-off configuration, written from the landing pads
power-sources: $(STAMPS)/floorplan.done
	ODB=$(RESULTS)/2_floorplan.odb PROJECT_ROOT=$(ROOT) openroad -python -exit scripts/power_sources.py

place-report: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb VIEWS=$(WORK)/views FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(ROOT) \
	  openroad -no_init -exit scripts/place_report.tcl 2>&1 | tee $(WORK)/place_report.log

PYTHON_EXE ?= python3

# layout picture for the README; PYTHON_EXE must have the klayout module
placement-image: $(STAMPS)/place.done
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(WORK)/3_place.def' >$(WORK)/write_def.tcl
	openroad -no_init -exit $(WORK)/write_def.tcl
	$(PYTHON_EXE) scripts/placement_image.py --def $(WORK)/3_place.def --out doc/images/placement.png

# routed layout picture for the README
layout-image: $(STAMPS)/eco.done
	$(PYTHON_EXE) scripts/placement_image.py --def $(ECO)/6_final.def --out doc/images/layout.png

# project checks

CHECKS := $(abspath $(BUILD))/checks
SCAN_NETLIST := $(firstword $(wildcard $(ECO)/6_final.v) $(RESULTS)/3_place.odb)
CLOCK_ODB := $(firstword $(wildcard $(ECO)/6_final.odb) $(RESULTS)/4_cts.odb)

.PHONY: four-state scan-shift bist-netlist bist-rtl clock-check

four-state:
	OUT=$(CHECKS)/four_state scripts/four_state.sh $(if $(NETLIST),--netlist $(NETLIST))

scan-shift:
	OUT=$(CHECKS)/scan_shift python3 scripts/scan_shift.py $(or $(NETLIST),$(SCAN_NETLIST))

bist-netlist:
	OUT=$(CHECKS)/bist_netlist scripts/bist_netlist.sh --netlist $(or $(NETLIST),$(ECO)/6_final.v)

bist-rtl:
	OUT=$(CHECKS)/bist_rtl scripts/bist_netlist.sh

# the final layout is read with sign-off's own parasitics
CLOCK_SPEF = $(if $(wildcard $(ECO)/6_final.odb),$(PARASITICS)/CORNER.spef)

clock-check:
	ODB=$(or $(ODB),$(CLOCK_ODB)) SPEF=$(or $(SPEF),$(CLOCK_SPEF)) openroad -no_init -threads 2 -exit scripts/clock_tree.tcl
include mk/handoff.mk
include mk/ir.mk
include mk/glitch.mk
include mk/power.mk
include mk/antenna.mk
