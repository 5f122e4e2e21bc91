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
