IR drop at the virus load (runs power_window_r2, ir_before_r2, ir_after)
========================================================================

The power check used to average the workload run from reset to drain
(108.4 mW in run ``signoff_final_r2``), so the drop was not judged at the
virus load. The workload run now prints the start and end of the window
in which every virus condition holds in each clock (``virus_start_ns``
and ``virus_end_ns``, 84,741 to 97,845 ns, 1,508 clocks; see
``doc/verification.rst``), and ``[power]`` in
``signoff/mozarkite_xic.toml`` counts activity only there.

Before
------

Run ``power_window_r2`` is ``signoff run --only power,ir`` on the layout
of run ``route_second`` (``-D build=build/r2``) with the window set::

   PASS  power        5 of 5 items passed, 172 s
           note: activity is counted from 84740.9 to 97845.4 ns of the run's 203412
   PASS  ir           2 of 2 items passed, 577 s
   figures: power_mw=164.6

The power rose from 108.4 mW over the whole run to 164.6 mW in the
window: 44.8 mW in the macros, 36.3 mW in the clock tree, 61.7 mW in
flip-flops and 21.8 mW in combinational cells. The drop at that power
was 9.2 mV (0.77%).

Run ``ir_before_r2`` drew the maps with ``make ir-maps`` from that run's
activity and parasitics, at 1.25 times the power
(``doc/images/ir_before_VDD.png``, ``doc/images/ir_before_VSS.png``),
and ``scripts/ir_hotspots.py`` listed the worst tiles of 50 um and the
cells drawing their current (drops at 1.0 times)::

   VDD: mean standard-cell power per 50 um tile 0.042 mW
     x 900 y 1150: drop 8.80 mV, 1.142 mW (27 x mean), repair buffer 1.117, u_state_store 0.024
     x 950 y 1800: drop 8.30 mV, 0.773 mW (18 x mean), repair buffer 0.377, u_state_store 0.341, port buffer 0.055
     x 850 y 1150: drop 8.14 mV, 0.175 mW (4 x mean), clock 0.116, repair buffer 0.038
   VSS: mean standard-cell power per 50 um tile 0.041 mW
     x 900 y 1800: drop 9.23 mV, 0.377 mW (9 x mean), port buffer 0.377
     x 950 y 1800: drop 9.22 mV, 0.899 mW (22 x mean), repair buffer 0.443, u_state_store 0.341, port buffer 0.115
     x 650 y 650: drop 8.15 mV, 0.251 mW (6 x mean), clock 0.130, repair buffer 0.114
     x 950 y 900: drop 7.75 mV, 0.269 mW (7 x mean), clock 0.230, repair buffer 0.015

The hot spots and their causes:

* The channel between the west and middle macro columns, above the
  second macro row (x 900 to 1,000 um, y 1,150 to 1,200 um). About fifty
  ``sg13g2_buf_4`` repeaters of the bank-muxed 128-bit state read sit
  there within 50 um, and the checkerboard records toggle every bit of
  them in each clock: 1.1 mW in one tile, 27 times the mean.
* The north mouth of the same channel (y 1,800 to 1,900 um), where the
  state read's input buffers and repeaters meet the state store's
  registers, the far end of the grid from the south taps and between two
  north taps.
* The rows along the lower edge of the second macro row (y 650 to
  750 um), where the macros' pins are, with the leaf clock buffers of the
  macro branches and their repeaters.
* The pixel clock's root buffers in the west gap of the macro rows
  (x 950 um, y 900 um).

The lag multipliers, named as a risk in the specification, are not among
the worst tiles: the lag unit draws 11 mW spread over its band.

The drop is mostly the spread of each tap's current through the grid
(in the own maps of run ``signoff_final_r2`` the mean drop was three
quarters of the worst), so the grid was
strengthened in the direction that is weak, and the strong buffers were
spread:

* Metal5 straps every 8 rows instead of every 10 (7.9% of each rail's
  area instead of 6.3%), still centred between rails;
* TopMetal1 stripes 12 um wide instead of 10 (34% a rail; TopMetal1 then
  covers 69% of the area, under the 70% of rule TM1.d);
* two free sites each side of every ``sg13g2_buf_16`` and
  ``sg13g2_buf_8`` and one each side of every ``sg13g2_buf_4``, in
  detailed placement and after the clock tree
  (``flow/buffer_padding.tcl``).

The clock frequency and the activity are unchanged.

After
-----

The maps of the layout of run ``route_third``, which has the changes
above, come from ``make ir-maps`` in run ``signoff_r3``
(``doc/images/ir_VDD.png``, ``doc/images/ir_VSS.png``), with that run's
activity over the same window (164.6 mW). The hot-spot listing of
``scripts/ir_hotspots.py``::

   VDD: mean standard-cell power per 50 um tile 0.042 mW
     x 950 y 1850: drop 8.67 mV, 0.161 mW (4 x mean), port buffer 0.148, u_state_store 0.013
     x 900 y 1850: drop 8.65 mV, 0.243 mW (6 x mean), port buffer 0.243
     x 900 y 1150: drop 8.50 mV, 1.122 mW (27 x mean), repair buffer 1.063, u_state_store 0.034, clock 0.024
   VSS: mean standard-cell power per 50 um tile 0.041 mW
     x 900 y 1800: drop 9.20 mV, 0.408 mW (10 x mean), port buffer 0.408
     x 950 y 1800: drop 9.16 mV, 0.637 mW (16 x mean), repair buffer 0.317, u_state_store 0.203, port buffer 0.117
     x 900 y 1150: drop 8.60 mV, 1.304 mW (32 x mean), repair buffer 1.243, u_state_store 0.037, clock 0.024

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``route_second``)
     - After (``route_third``)
   * - Power over the window
     - 164.6 mW
     - 164.6 mW
   * - Sign-off drop at the virus power
     - 9.20 mV, 0.77%
     - 9.17 mV, 0.76%
   * - Own maps, VDD worst at 1.0 and 1.25 times
     - 8.80 mV, 11.00 mV (0.92%), at (930, 1157)
     - 8.67 mV, 10.84 mV (0.90%), at (953, 1852)
   * - Own maps, VSS worst at 1.0 and 1.25 times
     - 9.23 mV, 11.54 mV (0.96%), at (945, 1849)
     - 9.20 mV, 11.51 mV (0.96%), at (943, 1849)
   * - Densest tile
     - 1.14 mW (VDD map), repeaters at (900, 1150)
     - 1.12 mW, the same repeaters
   * - Setup, ``func`` slow
     - +0.276 ns (``signoff_final_r2``)
     - +0.0007 ns
   * - Clock insertion, worst
     - 2.894 ns
     - 2.443 ns
   * - Utilization, routed
     - 55.4%
     - 55.4%

The hot spots were not cleared. The grid change lowered the drop only by
1 to 2%, and the worst point moved from the repeater cluster to the north
port buffers at the channel's mouth, 0.1 mV above it. One free site
beside each ``sg13g2_buf_4`` did not spread the repeaters: the cluster
still draws 1.1 mW in one 50 um tile. The drop at the hot spots is
therefore local to the cluster, which the estimate in the floorplan
(a uniform sheet) does not see. The next step is to spread those cells
themselves, with a placement density limit or blockage in the channels
where the state read runs and wider padding on its repeaters, and to
add straps over the channel mouths. The limit (2% at 1.25 times) is met
with margin in both states. The Metal5 tracks of the north bus still
route: global routing had no overflow with Metal5 at 14.7% use, and
detailed routing ended with no violation.

Second attempt (run ``ir_regrid_r3``)
-------------------------------------

The first attempt showed that the drop at the hot spots is local to the
crowded cells, so their current path to the TopMetal1 stripes was traced.
A rail feeds its cells only through the Metal1 to TopMetal1 stacks under
the stripes of its net, one every 35 um, and ``add_pdn_connect
-max_columns 4`` cut each stack to four cuts a level. At 20 ohm a cut on
Via1 to Via4 and 4 ohm on TopVia1, a stack is about 21 ohm, so a rail
that carries 50 uA to one stack drops 1 mV in it. The Metal5 straps run
parallel to the rails and do not help there. At the north channel mouth
the drop also rose by 1.2 mV within the last 20 um below the edge
(worst of each 20 um band of the channel, maps of run ``signoff_r3``),
because the stripes in a channel are joined to the pads' stripes
only below the macro row.

Three changes, each tried by rebuilding only the grid of the routed
``route_third`` database with ``scripts/ir_regrid.tcl`` (``PDN`` set to
``flow/pdn.tcl`` or to a copy with one change) and drawing the maps from
the same ``signoff_r3`` activity and parasitics with
``scripts/ir_maps.tcl``:

* stacks of eight columns instead of four;
* a ring of 3.4 um Metal5 (north and south) and TopMetal1 (east and
  west) in the die margin, which joins every stripe along the north and
  south edges. It must stand 2.3 um off the core, clear of the macro
  grids' halo, or pdngen cuts the inner ring (VSS) at every macro of
  rows A and D, as a first try showed;
* eight-column stacks where a stripe overlaps a rail's end by only
  4.36 um (the VSS stripe at the west macros' edge) left 86 Metal5 pads
  without a cut, and the grid's connectivity check failed on them
  (PSM-0069). ``flow/via_trim.tcl`` now removes such pads.

Drops at 1.0 times the virus power (164.6 mW), over every instance:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD mean, worst (mV)
     - VSS mean, worst (mV)
     - Worst above mean
   * - as routed in ``route_third``
     - 6.29, 8.67
     - 6.63, 9.20
     - 2.38, 2.58
   * - ring only (VSS ring cut at the macros)
     - 5.37, 7.65
     - 6.51, 9.10
     - 2.29, 2.59
   * - eight columns only
     - 6.12, 7.59
     - not drawn
     - 1.47
   * - eight columns and a whole ring
     - 5.47, 6.91
     - 4.95, 6.39
     - 1.44, 1.44

With both changes the worst point of each rail is the repeater cluster at
(930, 1155), 6.91 and 6.39 mV. The tile west of it, with the mean power
density, reads 6.74 mV on VDD, so the cluster now adds under 0.2 mV to
the drop of the band around it, against 0.66 mV before. The north mouth
dropped from 9.20 to 6.32 mV on VSS. The maps of this grid on the
``route_third`` layout are ``doc/images/ir_grid2_VDD.png`` and
``doc/images/ir_grid2_VSS.png``.

The new grid then went into a full run from a clean clone (run
``signoff_r5``, beside ``signoff_r4``). Four free sites each side of
every ``sg13g2_buf_4`` were added to it, but they moved few of the
cluster's repeaters: 52 of 54 stayed in the same 120 x 90 um box after
the clock tree. Global routing had Metal2 and Metal4 resources 16% and
13% lower than with four columns, and no overflow (Metal2 at 37.7% use).
Detailed routing ended with no violation. The run was stopped in
``make eco``: after the chain trim, two antenna violations on
``sram_read_data`` nets stayed through the three rounds of diode repair
that ``flow/eco_route.tcl`` allows, at 13 minutes a round, and each later
step of the stage would have repeated them. These nets run from the
capture flip-flops of ``u_line_0`` to ``u_mbist`` and
``u_defect_interp``; the violation is a Metal2 piece into a gate (ratio up
to 369 against 200), and each net already carried five
``sg13g2_antennanp`` from the route stage's rounds. The diode that each
round added did not land on the violating piece.

Cause and fix of the antenna rounds (run ``antenna_trial_r5``)
---------------------------------------------------------------

``check_antennas`` on the routed base of ``signoff_r5``
(``eco_base.odb``) gave 3 violations, all on Metal2 into one gate each:
``u_defect_interp/_8513_/B`` on ``sram_read_data[387]`` (ratio 328.7),
and gates of ``sram_read_data[388]`` (369.2) and ``[396]`` (266.2),
against 200. The route of ``sram_read_data[387]`` (DEF written from that
database) runs from the capture flip-flop at y = 726 um down to the gate
at y = 304 um on one Metal2 track for 390 um, and reaches Metal3 only at
its two ends. The five ``sg13g2_antennanp`` of the net stand 7 to 14 um
east of the gate, where the router joined them through Metal3: they guard
the Metal3 tree, not the Metal2 piece. ``repair_antennas`` puts its
diode next to the gate, but the decap placed before detailed routing
fills the sites there (DPL-0037 in each round), so the diode lands a few
microns off and is joined the same way in every round.

``flow/eco_route.tcl`` now keeps the router's own round first and then,
for each net still over the ratio on Metal2, places a diode in the row
under the middle of its longest upright Metal2 wire (spacer cells there
are taken out) and draws a Via1 from the wire down to the diode's pin, so
the diode joins the very piece that charges the gate. A later round that
leaves as many violations as before ends the rounds, and the count left
is printed. On a copy of ``signoff_r5``'s routed base, with the decap
placed as in the stage and 7 threads:

.. list-table::
   :header-rows: 1

   * - step
     - antenna violations
     - routing violations
   * - routed base of ``signoff_r5``
     - 3
     - 0
   * - a diode under the wire without a drawn via, then
       ``detailed_route`` (15 min 14 s): the router left the diodes
       unconnected, since the nets' guides did not reach them
     - 3
     - 0
   * - a diode under the wire with a drawn Via1, then ``detailed_route``
       (14 min 42 s)
     - 0
     - 0

The router kept the drawn vias. The trial ran outside ``make``; the full
runs after it are ``signoff_r6`` and ``signoff_r7``.

Run ``signoff_r4``, signed off before the second grid was in a full
run, has the grid of the first attempt.

Final layout (run signoff_r9)
-----------------------------

The second grid passed sign-off in run ``signoff_r9`` (a clean
``make signoff`` of 476660f, ``runs/signoff_r9.rst``), after full runs
that failed on other causes (``signoff_r5``, ``signoff_r6``,
``signoff_r8``). Its maps, from ``make ir-maps`` in that run at 1.25
times its virus power, are ``doc/images/ir_VDD.png`` and
``doc/images/ir_VSS.png``; the maps of the layout before any grid change
stay as ``doc/images/ir_before_VDD.png`` and ``ir_before_VSS.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``route_second``; sign-off of ``signoff_r4`` where named)
     - After (``signoff_r9``)
   * - Power over the window
     - 164.6 mW
     - 163.3 mW
   * - Sign-off worst drop, VDD
     - 8.63 mV (``signoff_r4``)
     - 6.61 mV (0.55%) at ``u_state_store/place21105`` (930.7, 1164.7)
   * - Sign-off worst drop, VSS
     - 9.30 mV (``signoff_r4``)
     - 6.17 mV (0.51%) at ``input8794`` (942.2, 1848.2)
   * - Sign-off worst above the mean drop, VDD and VSS
     - 2.39 and 2.74 mV (``signoff_r4``)
     - 1.27 and 1.30 mV
   * - Own maps, VDD worst at 1.0 and 1.25 times
     - 8.80 mV, 11.00 mV (0.92%), at (930, 1157)
     - 6.69 mV, 8.36 mV (0.70%), at (930.7, 1164.7)
   * - Own maps, VSS worst at 1.0 and 1.25 times
     - 9.23 mV, 11.54 mV (0.96%), at (945, 1849)
     - 6.19 mV, 7.74 mV (0.65%), at (942.2, 1848.2)
   * - Densest tile (VDD map)
     - 1.14 mW, repeaters at (900, 1150)
     - 1.23 mW, repeaters at (900, 1150)
   * - What was changed
     - 
     - Metal5 straps every 8 rows, TopMetal1 stripes 12 um, free sites by
       the strong buffers (first attempt); Metal1 to TopMetal1 stacks of
       eight via columns and a ring in the die margin (second); four free
       sites each side of every ``sg13g2_buf_4`` (third)

The 50 um tiles around the two hot spots, from ``scripts/ir_hotspots.py
--around`` on the own maps at 1.0 times (north row first, mV)::

   signoff_r4, VDD, around (900, 1150)     signoff_r9, VDD, around (900, 1150)
      7.30   7.33   7.14                      6.02   6.07   6.00
      8.29   8.50   8.46                      6.21   6.69   6.50
      7.73   7.81   7.80                      6.00   6.13   6.13
   signoff_r4, VSS, around (900, 1800)     signoff_r9, VSS, around (900, 1800)
         -   8.16   8.14                         -   5.58   5.55
         -   9.34   9.24                         -   6.19   6.13
         -   7.71   7.83                         -   5.44   5.46

(``-``: the macro column west of the channel, which has no cell.) The
repeater tile stood 0.69 to 1.17 mV above the tiles north and south of it
on VDD and stands 0.56 to 0.62 mV above them now; the north mouth stood
1.18 to 1.63 mV above them on VSS and stands 0.61 to 0.75 mV above them
now. The hot spots are therefore lower by about a quarter to a third and
stand out about half as much, but they are not cleared: the repeaters
still draw 30 times the mean power in one tile, since the free sites of
the third attempt moved few of them. The item stays in
``signoff/pending`` with these figures. Spreading the state read's
repeaters over the channel (a placement density limit or blockage there,
or a repeater chain placed by script) is the change not yet tried. The
drop meets both limits with margin: 0.55% against 1.6% at sign-off, and
0.70% against 2% at 1.25 times in the own maps. Timing, the 3.0 ns
insertion cap (2.345 ns), routing of the north bus on Metal5 (0 routing
violations) and utilization (55.4% routed) hold on that layout.

Release 1.2 candidate (signoff_r10)
-----------------------------------

Run ``signoff_r10`` redrew the virus maps on the layout with the sized
clock tree and the shared tie cells (``doc/images/ir_r10_VDD.png``,
``doc/images/ir_r10_VSS.png``, made by ``make ir-maps`` in that run). The
power over the window fell to 145.7 mW. The item is judged as before, by
whether the hot tiles still stand above the tiles north and south of them
(``scripts/ir_hotspots.py --around`` on the own maps at 1.0 times, mV)::

   signoff_r10, VDD, around (900, 1150)    signoff_r10, VSS, around (900, 1800)
      5.46   5.53   5.41                       -   5.06   5.03
      5.57   6.18   5.79                       -   5.82   5.81
      5.32   5.54   5.58                       -   4.89   4.89

==========================================  ==================  ==================
Figure                                      ``signoff_r9``      ``signoff_r10``
==========================================  ==================  ==================
Sign-off worst drop                         6.61 mV (0.55%)     6.12 mV (0.51%)
Own maps, VDD worst at 1.0 and 1.25 times   6.69, 8.36 mV       6.18, 7.72 mV
Own maps, VSS worst at 1.0 and 1.25 times   6.19, 7.74 mV       5.82, 7.27 mV
Repeater tile (900, 1150), power            1.23 mW, 30 x mean  1.18 mW, 41 x mean
Repeater tile above north and south, VDD    0.56 to 0.62 mV     0.64 to 0.65 mV
North mouth (900, 1800) above N and S, VSS  0.61 to 0.75 mV     0.76 to 0.93 mV
==========================================  ==================  ==================

Every drop is lower, by the 17.5 mW that the clock tree saved, but the
two hot spots stand out as much as before, or a little more, because
the mean fell while the repeaters of the state read and the north port
buffers did not change. The item therefore stays open with these
figures. Spreading those repeaters is still the change not tried.
