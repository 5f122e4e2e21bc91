Run signoff_r4: one make signoff from a clean checkout
======================================================

Run ``signoff_r4`` is ``make signoff NUM_CORES=8 RECORD=1`` in a fresh
clone of commit 246376b, with ``build/`` linked by hand to an empty cache
folder. It rebuilt every stage from synthesis to ``make eco``, ran
``signoff run`` with ``--record``, and then the own checks. A second full
run (``signoff_r5``, 7 threads, with the grid of ``runs/ir_virus.rst``,
*Second attempt*) ran beside it and was stopped in ``make eco``, so the
route stage of this run shared the machine with it.

Verdict::

   SIGNOFF PASS mozarkite_xic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff PASS
   four-state PASS, scan-shift PASS, bist-netlist PASS, check-floorplan PASS,
   clock-check PASS, views PASS, ir-maps PASS

Record is not applicable because the run wrote its 17 figures to
``runs/signoff.csv`` (``--record``). The release run that followed on the
same layout is ``runs/release_1_0.rst``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 0.6 min
   * - floorplan, grid and pads
     - 0.6 min
   * - placement
     - 3.5 min
   * - clock tree and its repair
     - 2.4 min
   * - global route
     - 3.0 min
   * - detailed route, with antenna repair
     - 115 min
   * - fill, GDS and final report
     - 7 min
   * - ``make eco`` (names, chain trim, two rounds in each mode, final)
     - 75 min
   * - ``signoff run`` (DRC 2,580 s, routing 1,420 s, LVS 899 s)
     - 48 min
   * - own checks after it (clock check, views, IR maps)
     - about 25 min

Closure in ``make eco``
-----------------------

The eco stage logged these steps (``eco before`` and ``eco after`` are
its own extracted slack at the slow corner for setup and the fast corner
for hold, in the step's mode)::

   clock trim tck_tap: mean 2.912 ns against 2.268 ns, 17 buffers of 0.131 ns, -5
   clock trim ring_clk_test: mean 2.601 ns against 2.268 ns, 8 buffers of 0.132 ns, -3
   eco before: setup 13.433 ns, hold -0.051 ns          (shift, round 1)
   eco: u_blend/filt_pixel\[13\]$_DFF_P_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   ... (16 more flip-flops that drive over a capacitance or slew limit, sdfrbpq_1 to sdfrbpq_2)
   eco: wire21243 sg13g2_buf_8 to sg13g2_buf_16
   eco: wire21250 sg13g2_buf_8 to sg13g2_buf_16
   eco: 79 delay cells at macro inputs
   eco: 770 nets changed
   eco after: setup 13.439 ns, hold 0.020 ns
   eco before: setup -0.044 ns, hold 0.020 ns           (func, round 1)
   eco: place19454 sg13g2_buf_2 to sg13g2_buf_4
   eco: u_blend/filt_pixel\[8\]$_DFF_P_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   eco: 10 delay cells at macro inputs
   eco: 140 nets changed
   eco after: setup 0.220 ns, hold 0.059 ns
   eco before: setup 13.439 ns, hold 0.059 ns           (shift, round 2)
   eco: nothing to change
   eco before: setup 0.220 ns, hold 0.059 ns            (func, round 2)
   eco: nothing to change

The three faults that run ``signoff_r3`` showed are closed here: the two
BIST pins of ``u_state_lo_1`` are behind ``sg13g2_buf_16`` drivers (worst
slew at the slow corner now 0.589 ns at ``A_DIN[19]`` of ``u_motion_1``,
against 0.595 ns), setup is sized to the margin, and every macro input
under the hold margin got its delay cell before repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_r3``
     - ``signoff_r4``
   * - Setup, ``func`` slow
     - +0.0007 ns
     - +0.220 ns (``wb_ready`` to ``u_writeback/wb_data[62]``)
   * - Setup, ``shift`` slow
     - +13.43 ns
     - +13.44 ns
   * - Hold, fast, ``func`` and ``shift``
     - +0.015 ns
     - +0.059 ns (``u_motion_1/u_macro/A_ADDR[4]``)
   * - Hold, slow
     - +0.068 ns
     - +0.170 ns
   * - Electrical
     - slew over at two BIST pins
     - pass, 0 pins over at every corner
   * - Clock insertion, skew (own check)
     - 2.443 ns, 0.313 ns
     - 2.443 ns, 0.313 ns
   * - Port register skew, clock slew
     - 0.167 ns, 74.9 ps
     - 0.167 ns, 74.8 ps
   * - Power at the virus window
     - 164.6 mW
     - 164.6 mW
   * - Sign-off IR drop
     - 0.76%
     - 0.78% (9.30 mV, VSS, at the north mouth of the west channel)
   * - Placed cells, utilization
     - 59,165, 55.4%
     - 59,272, 55.4%
   * - DRC, LVS, antennas, routing
     - clean
     - clean (0 DRC markers outside the macros, density not checked)

The excerpts of the worst paths are in ``runs/signoff_r4_paths.rst``.

Own checks
----------

* four-state: no unknown control output in 1,591 ``pix_clk``, 271
  ``ring_clk`` and 343 ``tck`` samples;
* scan shift: 8 chains of 1,015 flip-flops, every chain showed its
  pattern after exactly its length;
* BIST from the TAP on the routed netlist: done after 46.2 us, fail bits
  000, and ``u_line_1`` with a stuck bit gave fail 080, its own bit;
* floorplan check: utilization 52.9% after global placement;
* clock check: worst insertion 2.443 ns (``tck`` in ``shift``, slow),
  worst skew 0.313 ns, macros 0.107 ns early to 0.048 ns late;
* views: 19 views, every driven net annotated in each session, 6 models
  within 20 ps of the block at every port (largest residual 5 ps);
* IR maps at 1.25 times the virus power: see the Status section of the
  README for the figures of this run.

Not checked or left open
------------------------

Density rules were not checked by the DRC of sign-off (its note). Glitch
power is left out, since the activity has no cell delays. The IR hot
spots of this layout's grid are still open (``signoff/pending``); the
grid that clears them is on the head of the flow and has not been
through a full run.
