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
  second pass did not move it. Commit 6acdee9 puts a delay cell in front
  of each macro input still under the margin after the repair
  (``flow/macro_hold.tcl``).
* Setup in ``func`` fell to 0.003 ns. The worst path starts at the lag
  unit's settings register ``decay[30]``, whose ``sg13g2_sdfrbpq_1``
  drives 0.27 pF, just under its capacitance limit and so not swapped,
  with a 1.7 ns slew and a further 1.1 ns in the fanout buffer behind it.
  Commit 3baebcc sizes setup paths to 0.2 ns where they are under
  0.15 ns, without new buffers, and also swaps the driver of any pin
  over its slew limit.
