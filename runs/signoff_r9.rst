Run signoff_r9: the second grid from a clean checkout, signed off
=================================================================

Run ``signoff_r9`` is ``make signoff NUM_CORES=12 RECORD=1`` in a fresh
clone of commit 476660f, with ``build/`` linked by hand to an empty cache
folder. The clone did not move while it ran. It carries the second grid
(``runs/ir_virus.rst``), the eco stage's antenna step with the wire
diode's via drawn as a path of its own (``runs/signoff_r8.rst``) and the
eco stage's 1% capacitance margin. It ran at 12 threads, against 8 in
the earlier full runs, so that it would end within the session; its
layout is therefore not the same draw as ``signoff_r8``'s, though every
figure of the eco stage below equals that run's.

Result: **SIGNOFF PASS** with 29 checks passed (frozen, rebuilt, levels, faults and record not
applicable, record because the run wrote its figures to
``runs/signoff.csv``), and every own check passed.
The run took 183 min: 128 min to the GDS of ``make eco`` (15:22 from 13:14), then
``signoff run`` and the own checks, 55 min together.

Route and eco stages
--------------------

Synthesis to the GDS of the route stages took 68 min, detailed routing
41 min of it (antenna rounds 6 and then 3, 0 routing violations, against
60 min at 8 threads in ``signoff_r8``). ``make eco`` took 52 min
(74 min in ``signoff_r8``)::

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

   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  electrical   19 of 19 items passed, 173 s
   PASS  slack        42 of 42 items passed, 174 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  lvs          10 of 10 items passed, 812 s
   PASS  routing      6 of 6 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 2564 s
   (and lock, design, size, structure, antenna, equiv, crossings,
   placement, bench, corners, coverage, grid, macros, gatesim,
   constrained, exceptions, clocks, sdc, power, mutants, rtl, goals)
   SIGNOFF PASS mozarkite_xic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks (``make signoff``)::

   FOUR-STATE PASS: no unknown control output in 1591 pix_clk, 271 ring_clk and 343 tck samples
   SCAN-SHIFT PASS: 8 chains of 1015 to 1015 flip-flops, 8120 in all, 1143 shift clocks, pattern at every scan_out after exactly its chain's length
   BIST-NETLIST PASS: done after 46.2 us in 17 polls, fail 000 as expected with the kit model; u_line_1 stuck gave fail 080, exactly its own bit
   check-floorplan PASS
   CLOCK-TREE PASS: worst insertion 2.345 ns (tck shift slow), worst skew 0.298 ns (pix_clk func slow), limits 3.0 and 0.6 ns
   VIEWS PASS: 19 views present, 308 abstract pins equal to the ports (2 supplies on TopMetal1), 6 models within 20 ps of the block at every port
   IR VDD at 1.0x 6.69 mV (0.557%), at 1.25x 8.36 mV (0.696%), worst at u_state_store/place21105 (930.7000, 1164.7310), 5 sources
   IR VSS at 1.0x 6.19 mV (0.516%), at 1.25x 7.74 mV (0.645%), worst at input8794 (942.2050, 1848.2070), 5 sources
   IR-MAPS PASS: both rails within 2.0% at 1.25x

Figures
-------

Worst slack of sign-off's reports (``scripts/worst_paths.py`` on
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow, typical, fast
     - Hold slow, typical, fast
   * - ``func``
     - +0.218, +1.790, +2.624 ns
     - +0.207, +0.126, +0.065 ns
   * - ``shift``
     - +12.814, +15.663, +17.301 ns
     - +0.207, +0.126, +0.065 ns

Hand-off margins: setup in ``func`` at the slow corner +0.218 ns (at
least +0.15 ns asked for), hold +0.065 ns at the fast corner in both
modes (at least +0.010 ns asked for).

Other figures of sign-off: power 163.26 mW over the virus window
(84,741 to 97,845 ns); IR 6.61 mV (0.551%) on VDD at
``u_state_store/place21105`` (930.7, 1164.7) and 6.17 mV (0.514%) on VSS
at ``input8794`` (942.2, 1848.2), mean 5.34 and 4.87 mV; worst slew
0.586 ns against 0.595 ns (``A_DIN[41]`` of ``u_motion_2``, slow); worst
capacitance 290.5 fF against 300 fF (``u_state_store/_5474_/Y``, slow);
worst fanout 5 against 8; clock slew 61.8 ps at typical; port register
skew 0.174 ns (``pix_clk``, slow); 59,228 placed cells, 1,038,303 um2 of
standard cells, 55.4% utilization; 3,387,813 um of wire and 385,198
vias; 0 DRC markers outside the macros (density not checked); LVS
clean with the macros as black boxes.

The worst setup and hold paths of each mode are in
``runs/signoff_r9_paths.rst``; the layout picture is
``doc/images/layout.png`` and the IR maps ``doc/images/ir_VDD.png`` and
``doc/images/ir_VSS.png``, all from this run (the README says how each
is made).
