# static IR drop maps at 1.25 times the workload's power

# The activity and parasitics are those of the last full sign-off run, whose
# power check also leaves each instance's power beside them.
IR_ODB ?= $(ECO)/6_final.odb
IR_SPEF ?= $(PARASITICS)/typ_1p20V_25C.spef
IR_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
IR_SOURCES ?= $(CONFIG)
IR_OUT ?= $(CHECKS)/ir_maps
IR_IMAGES ?= doc/images

.PHONY: ir-maps

ir-maps:
	mkdir -p $(IR_OUT)
	ODB=$(IR_ODB) SPEF=$(IR_SPEF) ACTIVITY=$(IR_ACTIVITY) SOURCES=$(IR_SOURCES) OUT=$(IR_OUT) IMAGES=$(IR_IMAGES) \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 2 -exit scripts/ir_maps.tcl 2>&1 | tee $(IR_OUT)/ir_maps.log

# worst-drop tiles of the maps above and what draws their current
IR_INSTANCES ?= $(SIGNOFF_OUT)/power/instances.tsv

.PHONY: ir-hotspots

ir-hotspots:
	python3 scripts/ir_hotspots.py $(IR_OUT) $(IR_INSTANCES) | tee $(IR_OUT)/hotspots.txt
