Run signoff_r15: the tree builder's delay buffers taken out of the routed pixel tree
====================================================================================

Run ``signoff_r15`` was ``make signoff NUM_CORES=12 RECORD=1`` in a clean
clone of commit ede83ad with an empty build folder, on a new machine. It
laid out the RTL of f0a9420 with the flow of ``signoff_r14`` plus one
change: the eco stage's first step, ``flow/clock_level.tcl``, takes out
the tree builder's delay buffers where the extracted pixel tree reads
them as skew (``runs/clock_level_r14.rst``). The stages ran once, without
a stop, from 05:59 to about 08:50 (sign-off to 09:54), and the own checks
that follow sign-off to 10:13.

Clock leveling
--------------

Synthesis to the final stage repeated ``signoff_r14``, and the leveling
step took out the same four buffers as the trial::

   clock level: pix_clk spread 0.721 ns over 7602 pins, 18 delay buffers above them
   clock level: delaybuf_4_pix_clk out, stage 0.114 ns over 81 pins, spread 0.721 to 0.607 ns
   clock level: delaybuf_19_pix_clk out, stage 0.107 ns over 407 pins, spread 0.607 to 0.501 ns
   clock level: delaybuf_7_pix_clk out, stage 0.099 ns over 81 pins, spread 0.501 to 0.414 ns
   clock level: delaybuf_21_pix_clk out, stage 0.106 ns over 3069 pins, spread 0.414 to 0.381 ns
   clock level: 4 delay buffers taken out, spread 0.381 ns predicted

The eco stage's repair steps then gave::

   eco before: setup -0.065 ns, hold 0.025 ns     (func, first step)
   eco after: setup 0.032 ns, hold 0.058 ns

Sign-off
--------

::

   PASS  slack        42 of 42 items passed, 405 s
   PASS  clocks       16 of 16 items passed, 595 s
   PASS  routing      6 of 6 items passed, 2063 s
   PASS  drc          3 of 3 items passed, 3267 s
   SIGNOFF PASS mozarkite_xic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed. ``runs/signoff.csv`` is this run's record, and the
worst paths are in ``runs/signoff_r15_paths.rst``. The worst setup
endpoint is now ``u_pixel_input/processing`` from ``pix_in_sof``; the
worst hold path is ``u_motion_detect/motion_0_address[2]`` to
``u_motion_1/u_macro/A_ADDR[2]`` at the fast corner.

==========================================  ======================  ======================
Figure                                      ``signoff_r14``         ``signoff_r15``
==========================================  ======================  ======================
verdict                                     PASS, 29 passed         PASS, 29 passed
``power_mw`` over the virus window          145.82 mW               145.77 mW
``clock_power_mw``                          17.61 mW                17.56 mW
placed cells                                53,316                  53,344
standard-cell area                          951,085 um2             951,326 um2
utilization, routed                         53.7%                   53.7%
setup, ``func`` slow / typical / fast       +0.008 / +1.721         +0.032 / +1.731
                                            / +2.571 ns             / +2.587 ns
setup, ``shift`` slow                       +14.070 ns              +14.027 ns
hold, slow / typical / fast, both modes     +0.153 / +0.107         +0.153 / +0.107
                                            / +0.034 ns             / +0.034 ns
clock latency, worst (sign-off)             2.465 ns                2.438 ns
clock skew (sign-off)                       0.714 ns                0.396 ns
clock slew, worst at typical                86.2 ps                 86.6 ps
port register skew, worst                   0.449 ns                0.260 ns
IR drop, sign-off worst                     6.17 mV (0.51%)         6.17 mV (0.51%)
wire length                                 3.38 m                  3.38 m
==========================================  ======================  ======================

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make four-state`` (final netlist)
     - PASS, no unknown control output in 1,591 ``pix_clk``, 271
       ``ring_clk`` and 343 ``tck`` samples
   * - ``make scan-shift``
     - PASS, 8 chains of 1,017 to 1,018 flip-flops (8,137)
   * - ``make bist-netlist``
     - PASS, done after 46.2 us in 17 polls with fail 000; ``u_line_1``
       stuck gave 080
   * - ``make check-floorplan``
     - clean; utilization 52.3% after detailed placement
   * - ``make clock-check``
     - PASS, worst insertion 2.584 ns and worst skew 0.394 ns (``tck``
       in ``shift``, slow) against 3.0 and 0.6 ns; ``pix_clk`` in
       ``func`` slow 2.430 ns insertion and 0.373 ns skew; macros
       -0.129 to +0.085 ns against the mean flip-flop arrival, within
       plan
   * - ``make views``
     - PASS, 19 views, 308 abstract pins, 6 models within 20 ps of the
       block at every port
   * - ``make ir-maps``
     - PASS, 0.649% (VDD, 7.79 mV) and 0.620% (VSS, 7.45 mV) at 1.25 times
       the virus power, against 2% (``doc/images/ir_r15_VDD.png``,
       ``ir_r15_VSS.png``)

``make signoff`` ended with every verdict PASS. The layout picture is
``doc/images/layout_r15.png``. ``make ir-hotspots`` on this run's maps
lists the same two tiles as earlier runs at the top: (900, 1150) um with
the state read repeaters at 47 times the mean tile power, and (950,
1800) um at the west channel's north mouth with repair and port buffers
at 42 times.

Stages before the eco stage were run in this clone from synthesis on;
none was taken from another build.

Not done
--------

* Setup is +0.032 ns at the slow corner in ``func``, short of the
  +0.15 ns that the hand-off asks for, and fast-corner hold is
  +0.034 ns.
* No ``--release`` run was made.
* The hand-off documents (``doc/integration.rst``, ``doc/floorplan.rst``)
  keep the figures of ``signoff_r12``; ``make check-docs`` was not run
  against this build.
