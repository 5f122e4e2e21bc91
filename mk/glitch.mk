# glitch share of the workload's power, from a timed gate-level simulation

# The netlist, SDF and power come from the final layout and the typical
# parasitics of the build's sign-off run.
GLITCH_SIGNOFF ?= $(abspath $(BUILD))/signoff/mozarkite_xic
GLITCH_ODB ?= $(ECO)/6_final.odb
GLITCH_SPEF ?= $(GLITCH_SIGNOFF)/parasitics/typ_1p20V_25C.spef
GLITCH_OUT ?= $(CHECKS)/glitch_power
GLITCH_WINDOW ?=

.PHONY: glitch-power

glitch-power:
	mkdir -p $(GLITCH_OUT)
	ODB=$(GLITCH_ODB) SPEF=$(GLITCH_SPEF) OUT=$(GLITCH_OUT) \
	  nice -n 5 scripts/glitch_power.sh $(if $(GLITCH_WINDOW),--window $(GLITCH_WINDOW)) 2>&1 | tee $(GLITCH_OUT)/glitch_power.log
