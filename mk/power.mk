# power of the workload by group, from the inputs of sign-off's power check

POWER_SIGNOFF ?= $(abspath $(BUILD))/signoff/mozarkite_xic
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(POWER_SIGNOFF)/power/macro0.lib
POWER_ODB ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_OUT ?= $(CHECKS)/power_groups

.PHONY: power-groups

power-groups:
	mkdir -p $(POWER_OUT)
	LIBERTY="$(POWER_LIBERTY)" ODB=$(POWER_ODB) SPEF=$(POWER_SPEF) PORTS=$(POWER_SIGNOFF)/power/ports.sdc \
	  ACTIVITY=$(POWER_ACTIVITY) SDC=constraints/func.sdc FIGURES=$(POWER_SIGNOFF)/report.json \
	  OUT=$(POWER_OUT)/power_groups.txt openroad -no_init -threads 2 -exit scripts/power_groups.tcl \
	  2>&1 | tee $(POWER_OUT)/power_groups.log

# clock-tree power estimate of a stage's database, to compare trees before
# routing (ODB=, default the tree stage; SPEF= for extracted parasitics)
.PHONY: clock-power

clock-power:
	ODB=$(or $(ODB),$(RESULTS)/4_cts.odb) SPEF=$(SPEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads 1 -exit scripts/clock_power.tcl
