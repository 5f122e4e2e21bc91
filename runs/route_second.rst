Second layout, from the frozen RTL
==================================

The RTL of the freeze (765b246) went through the flow of commit 98d7958
in a fresh build folder, from synthesis to GDS, and then through the
change on the routed block (``make eco``). The flow changes answer the
misses of ``signoff_second``:

.. list-table::
   :header-rows: 1

   * - Miss in ``signoff_second``
     - Cause found
     - Change
   * - TV1.a, TV1.b, M5.b markers; VDD-VSS short on Metal5
     - 4 um Metal5 straps every 40 um lay over rails. The rails' Metal1
       to TopMetal1 stacks, drawn by another grid, put TopVia1 arrays
       into the straps' own arrays, and under a strap of the other net
       a VDD stack met VSS Metal5 at (35.58, 30.24). The macro grid's
       straps reached past the macros over the rails beside them.
     - Straps 2.4 um wide, centred between rails every ten rows; the
       macro grid without ``-grid_over_boundary``; ``flow/via_trim.tcl``
       removes the 64 rail stacks still under macro straps
   * - nine scan ports without a buffer
     - the chain gates are added after the flow buffers the ports
     - a ``sg13g2_buf_2`` at each scan port in ``flow/scan_stitch.tcl``
   * - fanout 16 on two clock roots
     - the tree step drives the TAP's and a clock gate's small trees
       from one buffer
     - ``flow/clock_fanout.tcl`` splits drivers above eight loads
   * - hold into the TAP (-0.51 ns), removal of ``trst_n`` (-0.41 ns)
     - the flow's exclusive clock groups hid the paths that only one
       mode has
     - ``flow/mode_hold.tcl`` repairs hold misses in each sign-off mode
       after the tree; the ``shift`` port budgets join the flow's own
       constraints for repair
   * - capacitance and slew on settings registers and a BIST pin
     - repair judged them on placement parasitics
     - ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 20%, and the change on the
       routed block swaps drivers still over their limit

A first try of the mode sessions with a hold margin of 0.08 ns put a
``sg13g2_dlygate4sd3_1`` on ``pix_in_valid`` in ``shift``, ahead of its
fanout tree, and the functional setup fell from +0.047 to -0.714 ns. The
sessions now repair only misses, and the flow's repair sees the ``shift``
port budgets. A second try cut the crossing bounds too late: the
functional ``set_max_delay`` between the clocks outranked the groups and
held the ``tck`` output budgets to one ``pix_clk`` period (-12.26 ns at
``pix_out_sof``), so the crossings are now cut for repair.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - synthesis
     -
     -
     - 43,817 cells
   * - global placement
     -
     -
     - 3,444 iterations; the routability loop stopped after 30 rounds
       without reaching its target, as in ``route_first``
   * - clock tree and repair (flow constraints)
     - +0.018 ns
     - +0.080 ns
     - 1,940 hold buffers; two clock drivers split
   * - mode sessions (placement parasitics)
     - func +0.047 ns, shift +11.93 ns
     - func -0.184 to +0.081 ns (1 buffer), shift -0.050 to +0.038 ns
       (1 buffer, the ``trst_n`` removal)
     -
   * - global route
     - +0.003 ns
     - +0.081 ns
     - 0 overflow, 62 hold buffers
   * - detailed route
     -
     -
     - 0 violations, five antenna rounds, 1 h 43 min on 8 threads

Global routing::

    Metal2          297519        106550           35.81%             0 /  0 /  0
    Metal3          529969        179539           33.88%             0 /  0 /  0
    Metal4          730502         79771           10.92%             0 /  0 /  0
    Metal5          743726        104928           14.11%             0 /  0 /  0
    Total          2301716        470788           20.45%             0 /  0 /  0

Sign-off of the flow's own routing
----------------------------------

``signoff run signoff/mozarkite_xic.toml -D build=build/r2 -D variant=base``
(run ``signoff_base_r2``, 56 minutes, DRC 3,347 s)::

    SIGNOFF FAIL mozarkite_xic (not signed off): 23 passed; failed: rtl, routing,
      drc, lvs, electrical; open: slack, record
    figures: synth_cells=43805 cell_area_um2=1.0396e+06 power_mw=108.41
      setup_slack_ns=0.077923 hold_slack_ns=-0.28884

``rtl``, ``routing``, ``drc`` and ``lvs`` failed only on pending rows that
nothing fails under any more, and those rows are removed: DRC found no
marker outside the macros (the 774 NW.b1 and 3,869 M2.b markers of the
deck lie inside the SRAM black boxes, as before), and there is no short.
What is left:

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff_second``
     - ``signoff_base_r2``
   * - DRC markers
     - 20,716
     - 0
   * - supply shorts
     - 1
     - 0
   * - ``rtl`` registers differing
     - 488 of 8,035
     - 0
   * - hold, ``func``
     - -0.508 ns
     - -0.076 ns slow, -0.137 ns fast (macro address pins)
   * - hold, ``shift``
     - -0.17 ns
     - -0.289 ns (``tms`` to the TAP's state register)
   * - removal, ``shift``
     - -0.41 ns (``trst_n``)
     - -0.124 ns (``ring_rst_n``)
   * - capacitance over 300 fF
     - 16 pins
     - 12 pins
   * - fanout, slew, port buffers
     - 2, 1 and 9 misses
     - none

The hold and removal misses come from the routed clock tree and wires,
which the placement parasitics of the mode sessions did not have. They
are what the change on the routed block (``make eco``) is for.

Change on the routed block
--------------------------

``make eco`` extracted the routed block with the platform's rules (the
capacitance 12% up at slow and 12% down at fast, as sign-off does; the
``before`` figures below equal sign-off's), then ran one session a mode,
``shift`` first. Figures are the sessions' own, worst over both corners:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Change
     - After
   * - ``shift``
     - hold -0.288 ns (107 endpoints), 12 drivers over their
       capacitance limit
     - 12 hold buffers; 10 ``sg13g2_sdfrbpq_1`` to ``_2`` (lag settings
       and state registers), 2 ``sg13g2_buf_1`` to ``_2``; 773 nets
       rerouted, one antenna round with 2 nets
     - hold +0.003 ns, setup +11.67 ns
   * - ``func``
     - hold +0.003 ns, setup +0.276 ns, no driver over its limit
     - none
     - unchanged

The ``shift`` session also cleared the functional hold misses, which sat
on macro address pins that both modes share. The session took 36 minutes
on 8 threads, most of it two passes of the detailed router.

A trial of the same script on the layout of ``route_first`` had
``repair_design`` in it. It rebuilt the shared BIST bus for fanout on
nets that the loaded parasitics did not describe, and once routed the
BIST address pins had 1.02 ns of slew and the setup fell to -3.6 ns, so
the script repairs hold and swaps overloaded drivers only. The trial also
showed that a script must not be edited while openroad runs it, since it
reads the file as it goes.

Sign-off after the change
-------------------------

``signoff run signoff/mozarkite_xic.toml -D build=build/r2 --record``
(run ``signoff_final_r2``, 48 minutes on 10 cores) on the layout that
``make eco`` wrote::

    SIGNOFF PASS mozarkite_xic: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record
    figures: synth_cells=43805 cell_area_um2=1.0411e+06 wire_length_um=3.4184e+06
      power_mw=108.44 period_ns=8.69 setup_slack_ns=0.27601 hold_slack_ns=0.003024

``record`` was not applicable because this run wrote its 15 figures to
``runs/signoff.csv``; later runs are compared with them. A first run on
the same layout was stopped after its timing checks, since every check
it had finished passed and only the pending rows of the misses that the
change had mended were failing ("nothing fails under the pending row").

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff_base_r2``
     - ``signoff_final_r2``
   * - setup, ``func`` slow
     - +0.078 ns
     - +0.276 ns
   * - hold, worst of both modes
     - -0.289 ns
     - +0.003 ns (fast)
   * - removal, ``shift``
     - -0.124 ns
     - +0.161 ns
   * - capacitance over the limit
     - 12 pins
     - none
   * - placed cells
     - 59,198
     - 59,290
   * - DRC markers outside the macros
     - 0
     - 0

Not covered by this verdict: the project's clock check fails on the
skew of ``tck`` in ``shift`` (``runs/verification.rst``), and the
hold margin at the fast corner is 3 ps.
