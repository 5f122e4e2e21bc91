Run signoff_r6: the second grid through the route stage, and the eco stage's antenna repair
==========================================================================================

Run ``signoff_r6`` is ``make signoff NUM_CORES=8 RECORD=1`` in a fresh
clone of commit a436d13, with ``build/`` linked by hand to an empty cache
folder. It carries the grid of the second IR attempt (``runs/ir_virus.rst``).
It ran to the end, sign-off and own checks included, but it is not a
clean run of one commit (below), and sign-off failed on one pin.

How the checkout moved
----------------------

* 04:07, clone of a436d13; synthesis to detailed routing ran on it.
* 04:46, during detailed routing, the clone was moved to 57f5f4e (wire
  diodes in the eco stage's rounds). That commit changes only
  ``flow/eco_route.tcl`` and records, and no stage before ``make eco``
  reads that file.
* 06:55, in ``make eco``, the run was stopped and the clone moved to
  e91079d (wire diodes in a session of their own), which also changes the
  eco recipe in the Makefile. ``make signoff`` was started again: the
  content hashes of the stages up to the GDS were unchanged, so it kept
  them and began again at ``make eco``.
* 09:03, ``make eco`` ended, and the run went on to the GDS and
  ``signoff run``.

The route stages therefore ran on inputs equal to those of e91079d, but
the run is not a clean run of any one commit.

Route stage
-----------

Synthesis, floorplan, placement, clock tree and global routing gave the
same antenna counts on the global routes as ``signoff_r5`` (176, 69, 2, 1
and 0 violations through its rounds). Detailed routing took
97 min (1:36:59 elapsed, against 1:53:06 at 7 threads in ``signoff_r5``),
with 0 routing violations. Its antenna rounds went 6, 3, 3, 3, 3: the
rounds after the second changed nothing, at about 12 min each, which is
why the route stage now stops after two (``MAX_REPAIR_ANTENNAS_ITER_DRT``
in ``flow/config.mk``).

First eco pass (commit 57f5f4e)
-------------------------------

The clock trim step (``tck_tap`` -4 buffers, ``ring_clk_test`` -2)
ended its routing with two violations, on ``sram_read_data[387]`` and
``[388]``, the nets of ``signoff_r5``. The router's round left 2, and the
next round placed a diode under each net's long Metal2 wire and drew its
via, as in run ``antenna_trial_r5``::

   eco: antenna round 1, violations 2 to 2
   eco: wire diode ANTENNA_WIRE_0 on sram_read_data\[387\] at 234.24 490.0
   eco: wire diode ANTENNA_WIRE_1 on sram_read_data\[388\] at 202.08 477.68
   eco: antenna round 2, violations 2 to 2

The DEF of the step's database shows both diodes on their nets but no
wire to either: the drawn vias were gone. ``detailed_route`` had already
run once in that session, and it wrote its own copy of the wires back over
the drawn ones. In ``antenna_trial_r5`` the via was drawn before the
session's first ``detailed_route`` and was kept. An unjoined diode would
also have failed LVS. The wire diodes were therefore moved to a session
of their own at the end of the stage (e91079d), and later (74276f0) all
antenna repair of the stage went there, wire diodes first.

Second eco pass (commit e91079d)
--------------------------------

::

   clock trim tck_tap: mean 2.760 ns against 2.206 ns, 16 buffers of 0.129 ns, -4
   clock trim ring_clk_test: mean 2.485 ns against 2.206 ns, 7 buffers of 0.135 ns, -2
   eco: antenna round 1, violations 2 to 2                      (clock trim)
   eco before: setup 12.852 ns, hold -0.097 ns                  (shift, round 1)
   eco: wire21208 sg13g2_buf_8 to sg13g2_buf_16
   eco: wire21212 sg13g2_buf_8 to sg13g2_buf_16
   eco: 110 delay cells at macro inputs
   eco: 1152 nets changed
   eco: antenna round 1, violations 8 to 4
   eco: antenna round 2, violations 4 to 3
   eco: antenna round 3, violations 3 to 1
   eco after: setup 12.817 ns, hold 0.003 ns
   eco before: setup 0.014 ns, hold 0.003 ns                    (func, round 1)
   eco: 1 delay cells at macro inputs
   eco: 36 nets changed
   eco: antenna round 1, violations 1 to 0
   eco after: setup 0.218 ns, hold 0.062 ns
   eco before: setup 12.813 ns, hold 0.062 ns                   (shift, round 2)
   eco: nothing to change
   eco before: setup 0.218 ns, hold 0.062 ns                    (func, round 2)
   eco: nothing to change
   antenna wire: no violation                                    (last step)

Hold before the shift step was -0.097 ns (-0.051 ns in ``signoff_r4``),
and the step placed 110 delay cells at macro inputs (79). The ``func``
step's hold repair brought both modes to +0.062 ns by the stage's own
extraction, and the second round had nothing to change. The router's
round in the ``func`` step cleared the last antenna violation (its
routing of the changed nets took ``sram_read_data[387]`` elsewhere), so
the last step found none and copied the database. None of these are
sign-off figures.

The last step's wire diode was tried on this pass's database after the
shift step (run ``antenna_trial_r6``, ``flow/antenna_wire.tcl`` of
e91079d, 7 threads): one violation (``sram_read_data[387]``) before, a
diode under the wire at (234.24, 490.0), one ``detailed_route`` (routing
violations 91 after the first pass, from decap placed anew, and 0 at the
end), and 0 antenna violations after. The session then stopped on a
variable of the script, which had been edited while it ran; the database
was not written. The head's step (``flow/antenna_wire.tcl`` of 74276f0,
wire diodes first and then the router's rounds) was run on the same
database from a clone of its own (run ``antenna_step_r6``, 7 threads)::

   eco: wire diode ANTENNA_WIRE_0 on sram_read_data\[387\] at 234.24 490.0
   antenna: 1 diodes under wires, 1 violations before
   [INFO ANT-0002] Found 0 net violations.
   eco: antenna violations after the rounds: 0

with 0 routing violations at the end of its ``detailed_route``, and it
wrote its database.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to global routing
     - 13 min
   * - detailed route, with five antenna rounds
     - 97 min
   * - fill, GDS and final report
     - 7 min
   * - ``make eco``, clock trim step (one routing pass and one round)
     - about 28 min
   * - ``make eco``, first shift step (one routing pass and three rounds)
     - about 60 min
   * - ``make eco``, first ``func`` step (one routing pass and one round)
     - about 30 min
   * - ``make eco``, whole stage
     - 126 min

Sign-off
--------

``signoff run`` (from ``make signoff``, checkout at e91079d)::

   FAIL  electrical   17 of 19 items passed, 218 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lag_removal/pixel_2[5]$_DFF_P_/Q 300.1 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_lag_removal/pixel_2[5]$_DFF_P_/Q 300.1 fF (at most 300)
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  lvs          10 of 10 items passed, 996 s
   PASS  routing      6 of 6 items passed, 1485 s
   PASS  drc          3 of 3 items passed, 2846 s
   SIGNOFF FAIL mozarkite_xic (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed. The one miss is a settings flip-flop of the lag
unit (``sg13g2_sdfrbpq_1``) at 300.1 fF against its 300 fF limit, at the
slow corner. The eco stage swaps a driver for the next size where
``report_check_types -violators`` lists it, and its report after each
step listed no capacitance violator. Read again from the stage's own
parasitics after the first ``func`` step, with ``-max_count`` and five
digits, the pin stands at 0.3001 pF, slack -0.0001 pF, ``VIOLATED``:
OpenSTA takes a slack within 1 fF of zero as met in its list of
violators. Since fa89832 the stage swaps every driver within 1% of its
capacitance limit; on these parasitics that list is this flip-flop
alone (``u_lag_removal/decay[13]`` at 295.9 fF is next).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_r4`` (first grid)
     - ``signoff_r6`` (second grid)
   * - Setup, ``func`` slow
     - +0.220 ns
     - +0.218 ns
   * - Hold, fast
     - +0.059 ns
     - +0.062 ns
   * - Power at the virus window
     - 164.6 mW
     - 163.3 mW
   * - Sign-off IR, VDD: mean, worst
     - 6.24, 8.63 mV
     - 5.34, 6.61 mV (0.55%), at (930, 1164) um
   * - Sign-off IR, VSS: mean, worst
     - 6.56, 9.30 mV
     - 4.87, 6.17 mV (0.51%), at (941, 1848) um
   * - Worst above the mean
     - 2.39 mV (VDD), 2.74 mV (VSS)
     - 1.27 mV (VDD), 1.30 mV (VSS)
   * - Antennas, DRC, LVS, routing
     - clean
     - clean (density not checked)

The worst points are where they were: the repeaters above row B for VDD
and the north mouth of the west channel for VSS. Means and worst points
are from the logs of sign-off's ``ir`` check (``ir/VDD.log``,
``ir/VSS.log`` and the voltage files beside them).

Own checks
----------

``make signoff`` ran every own check after sign-off, each to the end::

   signoff FAIL (SIGNOFF FAIL)
   four-state PASS
   scan-shift PASS
   bist-netlist PASS
   check-floorplan PASS
   clock-check PASS
   views PASS
   ir-maps PASS

* clock check: worst insertion 2.344 ns (``tck`` in ``shift``, slow),
  worst skew 0.296 ns (``pix_clk`` in ``func``, slow), macros 0.080 ns
  early to 0.034 ns late for ``tck`` in ``shift`` at slow;
* views: 19 views, 6 models within 20 ps of the block at every port;
* own IR maps (``scripts/ir_maps.tcl``, 5 sources)::

     IR VDD at 1.0x 6.69 mV (0.557%), at 1.25x 8.36 mV (0.696%), worst at u_state_store/place21105 (930.7000, 1164.7310), 5 sources
     IR VSS at 1.0x 6.19 mV (0.516%), at 1.25x 7.74 mV (0.645%), worst at input8794 (942.2050, 1848.2070), 5 sources

  with a mean drop of 5.41 mV (VDD) and 4.89 mV (VSS) in its log, against
  8.66 and 9.34 mV worst at 1.0 times in ``signoff_r4``. The maps are
  ``doc/images/ir_r6_VDD.png`` and ``doc/images/ir_r6_VSS.png``.

``scripts/ir_hotspots.py`` on these maps (tiles of 50 um, drops at 1.0
times)::

   VDD: mean standard-cell power per 50 um tile 0.041 mW
     x 900 y 1150: drop 6.69 mV, 1.227 mW (30 x mean), repair buffer 1.120, clock 0.080, u_state_store 0.027
     x 950 y 1150: drop 6.50 mV, 0.284 mW (7 x mean), repair buffer 0.234, u_state_store 0.026, clock 0.024
     x 950 y 1850: drop 6.36 mV, 0.140 mW (3 x mean), port buffer 0.127, repair buffer 0.014, other 0.000
     x 900 y 900: drop 6.31 mV, 0.011 mW (0 x mean), repair buffer 0.011, other 0.000, u_lag_removal 0.000
   VSS: mean standard-cell power per 50 um tile 0.040 mW
     x 900 y 1800: drop 6.19 mV, 0.442 mW (11 x mean), port buffer 0.442, other 0.000
     x 950 y 1800: drop 6.13 mV, 0.697 mW (17 x mean), repair buffer 0.307, u_state_store 0.253, port buffer 0.137
     x 900 y 1150: drop 6.06 mV, 1.328 mW (33 x mean), repair buffer 1.219, clock 0.080, u_state_store 0.029

The repeater cluster above row B (30 times the mean power in one tile)
is still the worst VDD tile, 0.19 mV above the tile east of it and
0.38 mV above a tile of the same channel with almost no power (x 900,
y 900); in ``signoff_r4`` it was 8.50 mV against a worst of 8.66 mV. The
north mouth's port buffers are the worst VSS tile. Both now stand about
1.3 mV above the mean drop, against 2.4 to 2.7 mV before. Whether that
counts as cleared is judged on a clean run: this run's layout differs
from the head's flow in its eco stage, and it failed sign-off.
