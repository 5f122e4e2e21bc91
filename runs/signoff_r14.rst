Run signoff_r14: a copy of the lag settings clock gate
=====================================================

Run ``signoff_r14`` was ``make signoff NUM_CORES=12 RECORD=1`` in a clean
clone of commit dd13f15, from synthesis on. It laid out the RTL of
f0a9420 with the flow of ``signoff_r12`` plus two changes: a copy of the
lag settings clock gate for the north band (26602f7) and no antenna
repair rounds in the route stage (dd13f15). The stages ran once, without
a stop, from 00:54 to 04:25 (sign-off
from 03:35), and the own checks that follow sign-off to about 04:40.

Clock gate copy
---------------

In ``signoff_r12`` the lag settings gate (``u_lag_removal/u_settings_gate``)
stood in the south band and drove 81 registers, 27 of them in the north
band across macro rows B and C. The tree step spread the gate's branch
points over both bands, and the repeaters that ``flow/clock_reach.tcl``
added behind its leaves left the north registers up to 0.44 ns after the
mean arrival. The own clock check failed on 0.692 ns of skew.

``flow/clock_roots.tcl`` now gives such a gate a copy for the band with
fewer of its registers. The copy shares the gate's enable, test enable and
clock, and each of the two stands at the centre of its band's registers::

   clock gate u_lag_removal/u_settings_gate/u_cell: 54 south registers, at (1090.8, 604.9) um
   clock gate u_lag_removal_u_settings_gate_u_cell_north: 27 north registers, at (1525.4, 1219.4) um
   clock reach: 0 repeaters

Before the full run, the tree stage with the copy was run on a copy of
``signoff_r12``'s placed database (``cts_trial_r12``). On placement
parasitics, ``scripts/clock_tree.tcl`` read a ``pix_clk`` skew of
0.375 ns in ``func`` at the slow corner, against 0.692 ns on
``signoff_r12``'s own tree database read the same way, and the latest
register was no longer a lag settings register.

The route stage's antenna round
-------------------------------

The first start of this layout, ``signoff_r13`` at 26602f7, stopped in
the route stage. Its detailed route ended with 0 violations and 22
antenna violations. In the reroute of the first antenna repair round, one
worker of the third iteration stayed in ``FlexGCWorker::Impl::init``
(polygon corners of one pin, read by gdb) for over 45 minutes at 70% of
the iteration, with one thread busy, where ``signoff_r12``'s same round
took about a minute. The run was stopped. With dd13f15 the route stage
runs no antenna rounds, and the eco stage's antenna step, which already
placed wire and gate diodes after the router's own rounds, repairs them
all. In ``signoff_r14`` 3 of the 22 were left when the
eco stage's antenna step began, and it cleared them::

   antenna: 3 diodes under wires, 3 violations before
   eco: antenna round 1, violations 1 to 0

Sign-off
--------

The sign-off stage of ``make signoff`` gave::

   PASS  slack        42 of 42 items passed, 334 s
   PASS  clocks       16 of 16 items passed, 528 s
   PASS  routing      6 of 6 items passed, 1697 s
   SIGNOFF PASS mozarkite_xic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, among them bench, gatesim (24 of 24), mutants,
coverage, crossings, equiv, rtl, electrical, antenna, IR, DRC and LVS.
``runs/signoff.csv`` is this run's record. The worst paths are in
``runs/signoff_r14_paths.rst``.

==========================================  ======================  ======================
Figure                                      ``signoff_r12``         ``signoff_r14``
==========================================  ======================  ======================
verdict                                     PASS, 29 passed         PASS, 29 passed
``power_mw`` over the virus window          145.77 mW               145.82 mW
``clock_power_mw``                          17.55 mW                17.61 mW
placed cells                                53,364                  53,316
standard-cell area                          951,566 um2             951,085 um2
utilization, routed                         53.7%                   53.7%
setup, ``func`` slow / typical / fast       +0.014 / +1.719         +0.008 / +1.721
                                            / +2.570 ns             / +2.571 ns
setup, ``shift`` slow                       +13.966 ns              +14.070 ns
hold, slow / typical / fast, both modes     +0.152 / +0.106         +0.153 / +0.107
                                            / +0.063 ns             / +0.034 ns
clock latency, worst (sign-off)             2.556 ns                2.465 ns
clock skew (sign-off)                       0.691 ns                0.714 ns
clock slew, worst at typical                107.4 ps                86.2 ps
port register skew, worst                   0.438 ns                0.449 ns
IR drop, sign-off worst                     6.12 mV (0.51%)         6.17 mV (0.51%)
wire length                                 3.39 m                  3.38 m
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
     - **FAIL**, skew 0.719 ns against 0.6 ns (``pix_clk`` in ``func``
       and ``tck`` in ``shift``, slow); worst insertion 2.942 ns against
       3.0 ns (``tck``, ``shift``, slow); macros -0.085 to +0.049 ns
       against the mean flip-flop arrival, within plan
   * - ``make views``
     - PASS, 19 views, 308 abstract pins, 6 models within 20 ps of the
       block at every port
   * - ``make ir-maps``
     - PASS, 0.649% (VDD, 7.79 mV) and 0.621% (VSS, 7.45 mV) at 1.25 times
       the virus power, against 2% (``doc/images/ir_r14_VDD.png``,
       ``ir_r14_VSS.png``)

``make signoff`` ended with ``make signoff: failed: clock-check``. The
layout picture is ``doc/images/layout_r14.png``. ``make ir-hotspots``
on this run's maps shows the two spots of earlier runs: the tile of the
state read repeaters above row B at 42 times the mean tile power
(6.19 mV on VDD at 1.0 times), and the tile at the west channel's north
mouth with the port buffers and repeaters (6.23 mV on VDD, 5.96 mV on
VSS).

The copy did not mend the skew
------------------------------

The copy took the repeaters away and lowered the worst clock slew from
107 to 86 ps, but the north lag settings registers still arrive last,
now behind the copy: ``u_lag_removal/decay[26]`` at 2.808 ns in ``func``
at the slow corner on sign-off's parasitics, with derates off, against
2.089 ns at ``u_state_store/state_hi_0_write_data[46]``. Its clock path,
read in OpenSTA with the settings of ``scripts/clock_tree.tcl`` (slow
Liberty, ``func`` constraints, sign-off's slow SPEF, derates off), with
the four delay buffers on one line and the upstream stages left out::

   clkbuf_0_pix_clk_gates_clock/X      sg13g2_buf_8    (1311, 725) out 1.260
   delaybuf_4_pix_clk/X ... delaybuf_7_pix_clk/X        (1356 to 1490, 718 to 725) out 1.680
   clkbuf_1_1__f_pix_clk_gates_clock/X sg13g2_buf_8    (1533, 718) out 1.918, 383 fF
   u_lag_removal_u_settings_gate_u_cell_north/GCLK      (1525, 1217) out 2.386
   clkbuf_2_0__f_u_lag_removal_settings_clk_north/X    (1350, 1243) out 2.786

The tree step's latency balancing (``CTS-0036``, 22 delay buffers on
``pix_clk``) put four delay buffers, 0.42 ns at the slow corner, on the
branch of the gates' root that leads to the copy, and the copy's clock
pin stands 500 um north of that branch's last buffer. On placement
parasitics the same path read 2.727 ns against a tree whose other
registers read about 0.27 ns later than they do extracted, so the
trial's 0.375 ns did not carry over: the delay buffers keep their delay
on routed wires, while the band trees' wires read faster. The net from
``clkbuf_1_1__f_pix_clk_gates_clock`` to the copy was estimated at
162 fF and extracted at 383 fF.

Read the same way, the other registers behind the gates' root arrive
earlier: the south lag settings registers behind the original gate at
2.604 to 2.626 ns, the BIST controller's at 2.497 to 2.504 ns. Without
the copy's 27 registers the spread of ``pix_clk`` would be 2.089 to
2.626 ns, 0.537 ns, so about 0.2 ns less delay on the copy's branch
would bring the skew under 0.6 ns.

The mend this points to is on the gates' branch alone: the tree step's
delay buffers there taken out after the tree is built and the branch
levelled by ``flow/clock_balance.tcl`` against extracted or routed
figures, with a buffer beside the copy's clock pin. It needs another
full run, which did not fit into this session.

Not done
--------

* Setup is +0.008 ns and fast-corner hold +0.034 ns, both passing, both
  thinner than on ``signoff_r12`` (+0.014 and +0.063 ns).
* No ``--release`` run was made, and glitch power was not estimated on
  this layout.
* The hand-off documents (``doc/integration.rst``, ``doc/floorplan.rst``)
  keep the figures of ``signoff_r12``; ``make check-docs`` passes against
  that run's build and was not run against this one.
