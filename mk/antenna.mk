# Antennas on the GDS with the macros' own layout, by the kit's antenna deck
# in its stricter reading (scripts/antenna_strict.sh). It takes over half an
# hour on the block. ANTENNA_GDS and ANTENNA_ODB name another layout.

ANTENNA_GDS ?= $(ECO)/6_final.gds
ANTENNA_ODB ?= $(ECO)/6_final.odb
ANTENNA_OUT ?= $(abspath $(BUILD))/checks/antenna
ANTENNA_THREADS ?= 4

.PHONY: antenna-strict antenna-strict-test

antenna-strict:
	status=0; scripts/antenna_strict.sh $(ANTENNA_GDS) mozarkite_xic $(ANTENNA_OUT) $(ANTENNA_THREADS) || status=$$?; \
	if [ -s $(ANTENNA_OUT)/points.txt ]; then \
	  ODB=$(ANTENNA_ODB) POINTS=$(ANTENNA_OUT)/points.txt OUT=$(ANTENNA_OUT)/gates.txt \
	    openroad -no_init -exit scripts/antenna_gates.tcl >$(ANTENNA_OUT)/gates.log 2>&1 \
	    && cat $(ANTENNA_OUT)/gates.txt || echo "antenna: gates not named, see $(ANTENNA_OUT)/gates.log"; \
	fi; \
	exit $$status

# The check on three small layouts (tests/antenna/make_gds.py): a gate at a
# ratio of 306 without a diode must fail, one at 210 and the same wire with
# a diode on Metal1 must pass.
ANTENNA_TEST := $(abspath $(BUILD))/antenna_test
antenna-strict-test:
	rm -rf $(ANTENNA_TEST) && mkdir -p $(ANTENNA_TEST)
	for case in bad tolerated diode; do \
	  $(PYTHON_EXE) tests/antenna/make_gds.py $$case $(ANTENNA_TEST)/$$case.gds || exit 1; \
	done
	if scripts/antenna_strict.sh $(ANTENNA_TEST)/bad.gds antenna_case $(ANTENNA_TEST)/bad 2; then \
	  echo "antenna test: the bad case passed"; exit 1; fi
	grep -q "FAIL 306.0 on Metal4" $(ANTENNA_TEST)/bad/summary.txt
	scripts/antenna_strict.sh $(ANTENNA_TEST)/tolerated.gds antenna_case $(ANTENNA_TEST)/tolerated 2
	grep -q "tolerated 210.0 on Metal4" $(ANTENNA_TEST)/tolerated/summary.txt
	scripts/antenna_strict.sh $(ANTENNA_TEST)/diode.gds antenna_case $(ANTENNA_TEST)/diode 2
	grep -q "gates at or over the ratio 200: 0;" $(ANTENNA_TEST)/diode/summary.txt
	echo "antenna test: bad fails, tolerated and diode pass"
