# hand-off views

VIEWS := $(abspath $(BUILD))/views
HANDOFF := $(abspath $(BUILD))/handoff
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SIGNOFF_OUT ?= build/signoff/mozarkite_xic
PARASITICS ?= $(SIGNOFF_OUT)/parasitics
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# PLACED=1 takes a placed database for development: ideal clocks, parasitics
# estimated from placement, and neither SPEF nor GDS.
views: ODB ?= $(ECO)/6_final.odb
views: GDS ?= $(ECO)/6_final.gds
PLACED ?=

.PHONY: views signoff

views:
	test -s $(ODB) || { echo "views: no database $(ODB)"; exit 1; }
	rm -rf $(VIEWS) $(HANDOFF)
	mkdir -p $(VIEWS) $(HANDOFF)

	ODB=$(ODB) VIEWS=$(VIEWS) openroad -no_init -threads 2 -exit scripts/write_abstract.tcl \
	  2>&1 | tee $(HANDOFF)/abstract.log

# Sign-off's own parasitics are taken where its run has written them. Otherwise
# the layout is extracted once with the platform's nominal rules, and each
# corner's copy scales the capacitance as sign-off does (max RC at slow, min
# at fast).
ifeq ($(PLACED),)
	mkdir -p $(VIEWS)/spef
	for corner in $(VIEW_CORNERS); do \
	  if [ -s $(PARASITICS)/$$corner.spef ]; then cp $(PARASITICS)/$$corner.spef $(VIEWS)/spef/; fi; \
	done
	if ! ls $(addprefix $(PARASITICS)/,$(addsuffix .spef,$(VIEW_CORNERS))) >/dev/null 2>&1; then \
	  printf '%s\n' 'read_db $(ODB)' 'define_process_corner -ext_model_index 0 nominal' \
	    'extract_parasitics -ext_model_file $(RCX_RULES)' 'write_spef $(HANDOFF)/nominal.spef' >$(HANDOFF)/extract.tcl; \
	  openroad -no_init -threads 2 -exit $(HANDOFF)/extract.tcl 2>&1 | tee $(HANDOFF)/extract.log; \
	  grep -q '^\*D_NET' $(HANDOFF)/nominal.spef || { echo "views: extraction found no routed net"; exit 1; }; \
	  sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' $(HANDOFF)/nominal.spef >$(VIEWS)/spef/slow_1p08V_125C.spef; \
	  cp $(HANDOFF)/nominal.spef $(VIEWS)/spef/typ_1p20V_25C.spef; \
	  sed 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' $(HANDOFF)/nominal.spef >$(VIEWS)/spef/fast_1p32V_m40C.spef; \
	fi
endif

# Timing models and mode budgets, one corner and mode a session. The models
# are written from constraints without driving cells or output loads. A driving
# cell would count into every input arc, and write_timing_model keeps the
# output load in the clock-to-output and then adds the chip's load on top. A
# session fails on a net that the SPEF leaves without parasitics.
	for mode in func shift; do \
	  sed -e '/set_driving_cell/d' -e '/set_load/d' constraints/$$mode.sdc >$(HANDOFF)/$${mode}_unloaded.sdc; \
	done
	for corner in $(VIEW_CORNERS); do \
	  for mode in func shift; do \
	    ODB=$(ODB) CORNER=$$corner MODE=$$mode SDC=$(HANDOFF)/$${mode}_unloaded.sdc VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	      SPEF=$(if $(PLACED),,$(VIEWS)/spef/$$corner.spef) IDEAL_CLOCKS=$(if $(PLACED),1,0) \
	      openroad -no_init -threads 2 -exit scripts/write_views.tcl 2>&1 | tee $(HANDOFF)/$${mode}_$$corner.log; \
	  done; \
	done

ifeq ($(PLACED),)
	mkdir -p $(VIEWS)/gds
	cp $(GDS) $(VIEWS)/gds/mozarkite_xic.gds
endif

# Each model is timed against the block at its own corner and mode, both from
# the hand-off netlist, SPEF and SDC. A placed database has no SPEF, so its
# models go unchecked.
ifeq ($(PLACED),)
	for corner in $(VIEW_CORNERS); do \
	  for mode in func shift; do \
	    for side in block model; do \
	      SIDE=$$side CORNER=$$corner MODE=$$mode VIEWS=$(VIEWS) WORK=$(HANDOFF)/ports \
	        sta -no_init -exit scripts/check_views_ports.tcl 2>&1 | tee $(HANDOFF)/ports_$${mode}_$${corner}_$$side.log; \
	    done; \
	  done; \
	done
endif

	python3 scripts/check_views.py --lef $(VIEWS)/lef/mozarkite_xic.lef --netlist $(VIEWS)/verilog/mozarkite_xic.v \
	  --power-netlist $(VIEWS)/verilog/mozarkite_xic_power.v $(if $(PLACED),,--ports $(HANDOFF)/ports) \
	  $(foreach corner,$(VIEW_CORNERS),$(foreach mode,func shift,$(VIEWS)/lib/mozarkite_xic_$(mode)_$(corner).lib \
	    $(VIEWS)/sdc/$(mode)_$(corner).sdc) $(if $(PLACED),,$(VIEWS)/spef/$(corner).spef)) \
	  $(if $(PLACED),,$(VIEWS)/gds/mozarkite_xic.gds) | tee $(HANDOFF)/check.log

# cells, flip-flops and area of each top-level unit at synthesis
UNIT_RUN ?= $(notdir $(abspath $(BUILD)))

.PHONY: unit-table

unit-table:
	python3 scripts/unit_table.py --netlist $(RESULTS)/1_2_yosys.v --run $(UNIT_RUN) --out runs/unit_size.rst

# full sign-off

# Sign-off writes to its default folder, build/signoff/mozarkite_xic, and
# reads the flow's results through its build variable. The level is rebuilt
# to GDS, then the command and every own check run, each to the end, so that
# one failure hides none of the others. The checks that need none of the
# command's results run beside it; the clock check, the views and the IR
# maps read its parasitics and activity, so they follow it. The command's
# SIGNOFF OPEN (every failure pending) does not fail the target. RECORD=1
# has the command write its figures to runs/signoff.csv. The figures that the
# hand-off documents quote are only printed here, into figures.txt, and
# make check-docs compares them.
FINAL_TARGET ?= eco
FINAL_NETLIST ?= $(ECO)/6_final.v
SIGNOFF_LOGS := $(abspath $(BUILD))/checks/signoff

signoff:
	$(MAKE) --no-print-directory $(FINAL_TARGET)
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	failed=""; \
	verdict() { \
	  if [ $$2 -eq 0 ]; then echo "$$1 PASS" >>$(SIGNOFF_LOGS)/verdicts; \
	  else echo "$$1 FAIL" >>$(SIGNOFF_LOGS)/verdicts; failed="$$failed $$1"; fi; \
	}; \
	check() { \
	  status=0; \
	  $(MAKE) --no-print-directory $$1 >$(SIGNOFF_LOGS)/$${1%% *}.log 2>&1 || status=$$?; \
	  echo $$status >$(SIGNOFF_LOGS)/$${1%% *}.status; \
	}; \
	for name in "four-state NETLIST=$(FINAL_NETLIST)" scan-shift bist-netlist check-floorplan antenna-strict; do \
	  check "$$name" & \
	done; \
	signoff run $(CONFIG) $(if $(filter-out build,$(BUILD)),-D build=$(BUILD)) $(if $(RECORD),--record) \
	  2>&1 | tee $(SIGNOFF_LOGS)/signoff.log || true; \
	last=$$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_LOGS)/signoff.log | tail -1 || true); \
	case "$$last" in \
	  "SIGNOFF PASS") echo "signoff PASS" >>$(SIGNOFF_LOGS)/verdicts ;; \
	  "SIGNOFF OPEN") echo "signoff OPEN (every failure is pending)" >>$(SIGNOFF_LOGS)/verdicts ;; \
	  *) echo "signoff FAIL ($${last:-no verdict})" >>$(SIGNOFF_LOGS)/verdicts; failed="$$failed signoff" ;; \
	esac; \
	for name in clock-check views ir-maps; do \
	  check $$name; \
	done; \
	wait; \
	for name in four-state scan-shift bist-netlist check-floorplan antenna-strict clock-check views ir-maps; do \
	  verdict $$name $$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null || echo 1); \
	done; \
	python3 scripts/integration_figures.py $(BUILD) >$(SIGNOFF_LOGS)/figures.txt 2>&1 \
	  && echo "figures of the documents in $(SIGNOFF_LOGS)/figures.txt" \
	  || echo "figures of the documents not printed, see $(SIGNOFF_LOGS)/figures.txt"; \
	echo; \
	cat $(SIGNOFF_LOGS)/verdicts; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed (logs in $(SIGNOFF_LOGS))"; exit 1; fi

# hand-off documents against a build folder

# The documents can take a layout's figures only after its make signoff has
# run, so this comparison is no part of make signoff. It runs on the release
# build once the documents are committed, beside signoff run --release.
DOCUMENTS ?= doc/integration.rst doc/floorplan.rst

.PHONY: check-docs

check-docs:
	python3 scripts/integration_figures.py $(BUILD) $(addprefix --check ,$(DOCUMENTS))
