Third layout of the frozen RTL (run route_third)
================================================

The layout was built from an empty build folder in a fresh checkout of
commit 33cab8c (flow changes below), with 8 threads, by ``make eco``.
The ``make eco`` step was then stopped as it began, the checkout
brought to commit 693410b, and ``make signoff NUM_CORES=8 RECORD=1``
started there. Between the two commits only the change on the routed
block changed among the stage inputs (the stage hashes of synthesis to
``final`` were equal), so ``make signoff`` rebuilt the ``eco`` stage and
nothing before it. The run is therefore not the single run from one
clean checkout that hand-off asks for.

Changes against run ``route_second``
------------------------------------

* Power grid: Metal5 straps every 8 rows instead of 10, TopMetal1
  stripes 12 um instead of 10 (``runs/ir_virus.rst``).
* Strong buffers padded in detailed placement and after the tree
  (``flow/buffer_padding.tcl``).
* Clock buffers renamed without slashes after the tree
  (``flow/clock_names.tcl``, 210 instances), and their nets at the start
  of ``make eco`` (``flow/eco_names.tcl``, 210 nets), so that a SPEF read
  annotates them (``runs/views.rst``).
* The test clock's delay chains trimmed against the extracted tree in
  ``make eco`` (``flow/clock_trim.tcl``, ``runs/clock_trim.rst``).
* Hold repaired to 0.06 ns in two passes of the two modes.

Stages
------

===================  ==========  ==================================================
Stage                Time        Result
===================  ==========  ==================================================
synthesis            0.5 min
floorplan            0.5 min     56 rail stacks trimmed under macro straps
placement            3.5 min     52% after detailed placement
clock tree and hold  2.2 min     210 clock buffers renamed
global route         2.6 min     0 overflow, Metal5 14.7% used
detailed route       110 min     first pass and five antenna rounds, 0 violations
final report, GDS    5.3 min
``make eco``         55 min      see below
===================  ==========  ==================================================

The change on the routed block, each line a session of its own (own
extraction, slow corner for setup, worst corner for hold)::

   clock trim tck_tap: mean 2.912 ns against 2.268 ns, 17 buffers of 0.131 ns, -5
   clock trim ring_clk_test: mean 2.601 ns against 2.268 ns, 8 buffers of 0.132 ns, -3
   shift 1: hold -0.051 to 0.008 ns, 15 hold buffers, 17 drivers swapped, 472 nets routed again
   func 1:  hold 0.008 to 0.015 ns, 4 hold buffers, setup 0.003 to 0.001 ns
   shift 2: hold 0.015 to 0.015 ns, 1 hold buffer
   func 2:  hold 0.015 to 0.015 ns, nothing changed

Two faults of the change stage showed here:

* Hold repair left macro inputs under its margin. ``repair_timing
  -hold -hold_margin 0.06`` reported 0.060 ns at its end, but
  ``u_line_0/u_macro/A_DIN[22]`` read 0.021 ns before the first shift
  session and 0.008 ns after it, with no cell added on its path, and the
  second pass did not move it. Once started, the repair reads the nets it
  has looked at with estimated parasitics in place of the extracted ones
  and then sees such a pin at the margin: in a trial session it reported
  0.060 ns for this pin with no cell added. Commit a13a276 lists the macro
  inputs under the margin before the repair and puts a delay cell in
  front of each after it (``flow/macro_hold.tcl``).
* Setup in ``func`` fell to 0.003 ns. The worst path starts at the lag
  unit's settings register ``decay[30]``, whose ``sg13g2_sdfrbpq_1``
  drives 0.27 pF, just under its capacitance limit and so not swapped,
  with a 1.7 ns slew and a further 1.1 ns in the fanout buffer behind it.
  Commit 3baebcc sizes setup paths to 0.2 ns where they are under
  0.15 ns, without new buffers, and also swaps the driver of any pin
  over its slew limit.

Sign-off (run signoff_r3)
-------------------------

``make signoff NUM_CORES=8 RECORD=1`` ran ``signoff run`` with the own
checks that need none of its results beside it, then the clock check,
the views and the IR maps. ``signoff run`` took 47 minutes (DRC
2,440 s, routing 1,272 s)::

   FAIL  electrical   13 of 19 items passed, 156 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_state_lo_1/u_macro/A_BIST_MEN 0.6324 ns (at most 0.5952), u_state_lo_1/u_macro/A_BIST_ADDR[0] 0.6176 ns (at most 0.5952)
   PASS  slack        42 of 42 items passed, 156 s
   PASS  drc          3 of 3 items passed, 2440 s
   PASS  lvs          10 of 10 items passed, 794 s
   SIGNOFF FAIL mozarkite_xic (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The same two pins fail at every corner in both modes. Their driver
``wire21250``, an ``sg13g2_buf_8`` that repair placed at placement,
drives 0.36 pF of BIST wiring; the change on the routed block swapped
only drivers over their capacitance limit. The own checks::

   four-state PASS
   scan-shift PASS
   bist-netlist PASS
   check-floorplan PASS
   clock-check PASS
   views PASS
   ir-maps PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_final_r2``
     - ``signoff_r3``
   * - Setup, ``func`` slow
     - +0.276 ns
     - +0.0007 ns
   * - Hold, fast, both modes
     - +0.003 ns
     - +0.015 ns
   * - Test clock skew in ``shift``, slow (own check)
     - 0.824 ns
     - 0.313 ns
   * - Worst clock insertion (own check)
     - 2.894 ns
     - 2.443 ns
   * - Power
     - 108.4 mW (whole run)
     - 164.6 mW (virus window)
   * - IR drop at that power
     - 0.49%
     - 0.76%
   * - Placed cells
     - 59,290
     - 59,165
   * - Electrical
     - pass
     - two pins over their slew limit

The worst paths of each mode are in ``runs/route_third_paths.rst``.

Trial of the change stage's fixes (run eco_trial_r3)
----------------------------------------------------

The three fixes were tried on copies of this layout, each session with
4 threads, outside ``make``: the ``func`` session of commit 3baebcc on the
database after the first shift session (driver swaps for slew, setup
sizing), then the ``shift`` and ``func`` sessions of commit a13a276
(macro hold cells)::

   func (3baebcc):  eco: wire21243 sg13g2_buf_8 to sg13g2_buf_16
                    eco: wire21250 sg13g2_buf_8 to sg13g2_buf_16
                    setup sized in 2 cells; eco after: setup 0.220 ns, hold 0.015 ns
   shift (a13a276): eco: 4 delay cells at macro inputs; eco after: hold 0.060 ns
   func (a13a276):  eco before: setup 0.220 ns, hold 0.060 ns; nothing to change

``signoff run --only parasitics,slack,electrical`` on the result::

   PASS  electrical   19 of 19 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 104 s
   PASS  slack        42 of 42 items passed, 104 s
   figures: period_ns=8.69 setup_slack_ns=0.2201 hold_slack_ns=0.060014

No other check ran on the trial, and its database went through neither
the final report nor the GDS. The sessions ran in a different order from
``make eco``, so a full run of the committed flow is still needed.
