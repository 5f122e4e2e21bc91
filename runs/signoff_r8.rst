Run signoff_r8: a clean run of the second grid, failed on two nets that the extraction split
============================================================================================

Run ``signoff_r8`` is ``make signoff NUM_CORES=8 RECORD=1`` in a fresh
clone of commit b0aa1df, with ``build/`` linked by hand to an empty cache
folder. The clone did not move while it ran. It carries the second grid,
the eco stage's antenna step (``flow/antenna_wire.tcl``) and the 1%
capacitance margin of the eco stage (fa89832). It ran to the end in
216 min and gave **SIGNOFF FAIL** with 28 checks passed, on parasitics
alone; of the own checks, the views check failed on the same two nets and
the other six passed.

Route and eco stages
--------------------

Synthesis to the GDS of the route stages took 78 min, detailed routing
60 min of it (two antenna rounds, 6 and then 3 violations, 0 routing
violations). ``make eco`` took 74 min::

   clock trim tck_tap: mean 2.760 ns against 2.206 ns, 16 buffers of 0.129 ns, -4
   clock trim ring_clk_test: mean 2.485 ns against 2.206 ns, 7 buffers of 0.135 ns, -2
   eco before: setup 12.852 ns, hold -0.097 ns            (shift, round 1)
   eco: 110 delay cells at macro inputs
   eco: 1161 nets changed                                 (24 drivers swapped)
   eco after: setup 12.818 ns, hold 0.013 ns
   eco before: setup 0.014 ns, hold 0.013 ns              (func, round 1)
   eco: 2 delay cells at macro inputs
   eco: 59 nets changed                                   (2 drivers swapped)
   eco after: setup 0.218 ns, hold 0.067 ns
   eco: nothing to change                                 (shift and func, round 2)
   eco: wire diode ANTENNA_WIRE_0 on sram_read_data\[387\] at 234.24 490.0
   eco: wire diode ANTENNA_WIRE_1 on sram_read_data\[388\] at 202.08 477.68
   eco: wire diode ANTENNA_WIRE_2 on net20153 at 2271.36 1193.08
   eco: wire diode ANTENNA_WIRE_3 on net20161 at 2287.2 1233.68
   eco: wire diode ANTENNA_WIRE_4 on net20192 at 513.12 1548.4
   antenna: 5 diodes under wires, 5 violations before
   eco: antenna violations after the rounds: 0

The antenna step's ``detailed_route`` ended with 0 routing violations.
These are the stage's own figures, not sign-off's.

Sign-off
--------

``signoff run`` (from ``make signoff``)::

   FAIL  parasitics   0 of 3 items passed, 185 s
         fail slow_1p08V_125C: 2 of 59665 loaded nets have no or partial parasitics (unrouted or open?): net20153, net20161
         (the same at typ_1p20V_25C and fast_1p32V_m40C)
   SIGNOFF FAIL mozarkite_xic (not signed off): 28 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, electrical included: the flip-flop of
``signoff_r6`` (``u_lag_removal/pixel_2[5]``, 300.1 fF) is no longer
listed, so the 1% capacitance margin did its part. Figures of the run:
setup +0.218 ns (``func``, slow), hold +0.065 ns (fast), power
163.26 mW over the virus window (84,741 to 97,845 ns), 0 DRC markers
outside the macros, LVS clean, 0 routing violations. Sign-off's IR:
VDD 6.61 mV worst (5.34 mV mean), VSS 6.17 mV worst (4.87 mV mean), the
same as ``signoff_r6``. The run's figures were not written to
``runs/signoff.csv``, since a failed run records nothing.

Own checks (``make signoff``)::

   four-state PASS
   scan-shift PASS
   bist-netlist PASS
   check-floorplan PASS
   clock-check PASS   worst insertion 2.345 ns (tck shift slow), worst skew 0.298 ns
   views FAIL         PARASITICS func slow_1p08V_125C partial: place20154/X
                      PARASITICS func slow_1p08V_125C partial: place20162/X
   ir-maps PASS       VDD 6.69 mV, VSS 6.19 mV worst at 1.0 times (0.645% VSS at 1.25 times)

``place20154`` and ``place20162`` drive ``net20153`` and ``net20161``:
the views check found the same two nets as sign-off.

Cause
-----

In the SPEF of sign-off's extraction, ``net20153`` has a resistor from
the pin of ``ANTENNA_WIRE_2`` to a node that joins nothing else; the rest
of the net is one tree. The diode's via was drawn by ``wire_diodes``
(``flow/eco_route.tcl``) as a Metal2 branch from a point of the wire down
to the via, and that branch doubled a piece of the wire: the wire runs
from (2271.36, 1142.82) to (2271.36, 1245.72) and the branch from
(2271.36, 1142.82) to (2271.36, 1193.08). ``check_antennas`` and LVS took
the diode as joined; the extraction did not. The two ``sram_read_data``
nets and ``net20192`` had wire diodes drawn the same way and extracted as
one tree; why they did was not traced.

On the final database of run ``eco_trial_r8`` (below), the same
extraction as sign-off's (OpenRCX with the kit's rules) was run once as it
stood and once with the doubled branch taken out of ``net20153``'s wire,
its via kept as a path of its own. As it stood, both nets were split; with
the branch out, ``net20153`` was one tree. Re-encoding the wire unchanged
kept the split.

Fix (476660f): ``wire_diodes`` draws the via as a path of its own on
Metal1 that lands on the wire, with no Metal2 branch.

Trial of the fix (run ``antenna_fix_r8``)
-----------------------------------------

``flow/antenna_wire.tcl`` of 476660f on a copy of this run's database
after its last ``func`` step (``eco_func_2.odb``), 4 threads, 32 min::

   antenna: 5 diodes under wires, 5 violations before
   [INFO ANT-0002] Found 0 net violations.
   eco: antenna violations after the rounds: 0

0 routing violations at the end of its ``detailed_route``. The extraction
above on its database gave 59,665 nets, each with all its pins in one
resistor tree (five diode nets included), by a script in a scratch folder
that reads the SPEF's ``*CONN`` and ``*RES`` sections; that script is not
part of the project. Sign-off was not run on this database.

Run eco_trial_r8
----------------

The eco stage of b0aa1df, run from the Makefile's recipe in a clone of
its own on a copy of the routed database of ``signoff_r6`` (the route
stage of 57f5f4e), 4 threads, to see the stage ahead of ``signoff_r8``.
Its figures were within a net of ``signoff_r8``'s (1160 nets changed in
the first shift step against 1161, 58 in the first ``func`` step against
59, setup +0.218 ns and hold +0.066 ns at the end), with four wire diodes
and 0 antenna and 0 routing violations. ``signoff run --only
electrical,timing,antenna -j 4`` on it passed electrical, timing and
antenna, and failed parasitics on ``net20153`` and ``net20161``, before
``signoff_r8`` reached that check. The cause above was found on this
run's database.

Next
----

Run ``signoff_r9``: ``make signoff`` from a fresh clone of 476660f with
an empty build folder, 12 threads.
