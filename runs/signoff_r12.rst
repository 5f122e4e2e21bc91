Run signoff_r12: the repaired RTL with the clock reach and eco repairs
======================================================================

Run ``signoff_r12`` was ``make signoff NUM_CORES=12 RECORD=1`` in a clean
clone of commit d2b2c87 with an empty build folder. It laid out the RTL
of f0a9420 with the flow of ``signoff_r11`` plus the rebuffer removal of
fb75571 and the clock repeaters of ``flow/clock_reach.tcl`` (d2b2c87).
Synthesis, placement, the tree and routing ran once, from 16:34 to 17:48
(detailed routing 50 minutes, 0 violations). The eco stage then stopped
twice and the sign-off stage once, each time on a fault of the flow that
was mended in the clone's checkout before the stage ran again. Only eco
stage inputs changed, so make kept the earlier stages, whose inputs are
the same at every commit from d2b2c87 on.

==========  ==========================================================
Commit      What happened
==========  ==========================================================
d2b2c87     layout to the eco stage; its first step stopped on
            ``DRT-1231`` (below)
9018c14     retry inside the step's session; stopped by hand once a
            copy showed it keeps 1,137 violations
a075306     eco stage passed; sign-off failed on one antenna (below)
            and on the two ``tb/pending`` rows that nothing failed
            under any more; stopped after 25 checks
adfd56e     the antenna step run again from its input
            (``eco_func_2.odb``); it cleared the antenna and then
            stopped on ``DPL-0033``, fill over the new diode
757e868     the antenna step run again from its input; then the final
            reports and GDS of the eco variant, and ``make signoff``
            with the ``tb/pending`` of 530ea5c
==========  ==========================================================

The antenna step was run by hand, with the make recipe's command and
environment at 12 threads, and the recipe's remaining lines after it (the
copy to ``6_1_fill.odb`` and ``do-6_final.sdc do-6_report do-gds``). The
eco stamp was then set to the inputs of 757e868, so that ``make signoff``
took the stage as built. Every earlier eco step is unchanged by adfd56e
and 757e868, which touch only the antenna step.

Clock slew
----------

``flow/clock_reach.tcl`` gave a repeater to each of seven groups of lag
settings registers, and touched no other leaf::

   clock reach: clknet_4_12_0_u_lag_removal\/settings_clk drives 5 registers up to 1150 um away, repeater ... at (1716.0, 1221.3) um
   clock reach: 7 repeaters

At the tree stage (placement parasitics, typical corner) the worst
register clock slew was 90 ps with none over 150 ps, and the first
sign-off pass found nothing under the ``tb/pending`` row for the clock
slew.

The eco stage's pin access
--------------------------

The first eco step (``shift_1``) put a hold buffer on
``mem_write_enable[3]``, which also feeds the SCD pin of
``u_state_store/port_read_enable[0]``. Its detailed route stopped at
70% of the first iteration::

   [ERROR DRT-1231] Pin u_state_store/port_read_enable\[0\]$_DFF_PN0_/SCD does not have access point

The same database stopped the same way in a session of its own. A second
``detailed_route`` in that session ran, but took over the stopped run's
state and ended with 1,137 violations, so 9018c14 was withdrawn. With
a075306 the step lists the pin, ends with code 3, and
``flow/eco_retry.sh`` runs it again from its input; before its first
route the wires of the 31 nets with a pin within 2 um of the cell are
taken out. The second attempt routed without the error, and the eco
stage ran to its end. Its message reads "no access point for 2 pins" for
the one pin, because it counts the match and the name; this was left as
it is, since changing it would have rerun the stage.

The eco stage found no string of rebuffer cells on a path under its
floor. Its own extraction read setup +0.014 ns in ``func`` at the slow
corner (``u_state_store/unserved[10]``) and hold +0.063 ns.

The antenna on pix_rst_n
------------------------

Sign-off's antenna check failed on one gate::

   FAIL  antenna      0 of 1 items passed, 230 s
           fail nets: 1 nets break an antenna rule: pix_rst_n on Metal2 at hold25216/A (ratio 258.28, at most 200.00)

``hold25216`` is a shift-mode hold buffer on ``pix_rst_n`` at the west
edge of the core. The antenna step put its wire diode on the Metal2 wire
of the route it read, then routed the net again, and the new route
reached the gate by a 141 um Metal2 wire of its own. Both that diode and
the router's diode of the next round ended on other Metal2 pieces, joined
to the gate only through Metal3. With adfd56e the step ends with a diode
that abuts each gate the rounds leave, and routes the net again::

   eco: gate diode ANTENNA_GATE_0 on pix_rst_n beside hold25216/A at 11.04 1009.26
   antenna: 1 diodes beside gates, violations 1 to 0

Fill placement then put a filler over the new diode, since the placer's
grid had not taken it in, and the step stopped on ``DPL-0033``. The same
sequence without routing, on ``eco_func_2.odb``, reproduced the overlap in
two minutes, and a ``check_placement`` after the diodes cleared it
(757e868). The step then ran clean with the same two lines.

Sign-off
--------

The sign-off stage of ``make signoff`` at 757e868 gave::

   PASS  antenna      1 of 1 items passed, 101 s
   PASS  slack        42 of 42 items passed, 392 s
   PASS  clocks       16 of 16 items passed, 508 s
   PASS  drc          3 of 3 items passed, 2394 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mozarkite_xic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, among them bench (twelve runs), gatesim (24 of 24),
mutants, coverage, crossings, equiv, rtl, electrical, routing, IR, DRC
and LVS. ``runs/signoff.csv`` is this run's record. The worst paths are
in ``runs/signoff_r12_paths.rst``.

==========================================  ======================  ======================
Figure                                      ``signoff_r11``         ``signoff_r12``
==========================================  ======================  ======================
verdict                                     FAIL, 27 passed         PASS, 29 passed
``power_mw`` over the virus window          145.71 mW               145.77 mW
``clock_power_mw``                          17.56 mW                17.55 mW
synthesized cells                           44,642                  44,642
placed cells                                53,322                  53,364
standard-cell area                          951,114 um2             951,566 um2
utilization, routed                         53.7%                   53.7%
setup, ``func`` slow / typical / fast       -0.023 / +1.728         +0.014 / +1.719
                                            / +2.573 ns             / +2.570 ns
setup, ``shift`` slow / typical / fast      +13.870 / +16.174       +13.966 / +16.238
                                            / +17.494 ns            / +17.535 ns
hold, slow / typical / fast, both modes     +0.160 / +0.116         +0.152 / +0.106
                                            / +0.062 ns             / +0.063 ns
clock latency, worst (sign-off)             2.559 ns                2.556 ns
clock skew (sign-off)                       0.413 ns                0.691 ns
clock slew, worst at typical                402.1 ps                107.4 ps
port register skew, worst                   0.266 ns                0.438 ns
IR drop, sign-off worst                     6.07 mV (0.51%)         6.12 mV (0.51%)
wire length                                 3.38 m                  3.39 m
==========================================  ======================  ======================

The clock repeaters cost skew. ``u_lag_removal/decay[29]``, alone behind
the repeater that ends a 1,048 um leaf wire, reaches its clock at
2.951 ns in ``shift`` at the slow corner against a mean of 2.513 ns
(sign-off's port skew item, 0.438 ns against its 0.5 ns bar for
``pix_clk`` and 1.2 ns for ``tck``). Sign-off's clock skew figure rose
from 0.413 to 0.691 ns, above the 0.6 ns that ``doc/floorplan.rst``
budgets for the tree, and setup at the slow corner is +0.014 ns, short of
the +0.15 ns that the hand-off asks for. The worst setup path ends at
``u_state_store/unserved[10]``.

Own checks
----------

``make signoff`` ran every own check on this layout and ended with
``make signoff: failed: clock-check``:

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
     - **FAIL**, skew 0.692 ns against 0.6 ns (``pix_clk`` in ``func``
       and ``tck`` in ``shift``, slow); worst insertion 2.976 ns against
       3.0 ns (``tck``, ``shift``, slow); macros -0.086 to +0.041 ns
       against the mean flip-flop arrival, within plan
   * - ``make views``
     - PASS, 19 views, 308 abstract pins, 6 models within 20 ps of the
       block at every port
   * - ``make ir-maps``
     - PASS, 0.644% (VDD, 7.73 mV) and 0.623% (VSS, 7.47 mV) at 1.25 times
       the virus power, against 2% (``doc/images/ir_r12_VDD.png``,
       ``ir_r12_VSS.png``)

The clock check fails on the skew that the repeaters of
``flow/clock_reach.tcl`` brought: the far lag settings registers are now
within the slew limit but arrive about 0.44 ns after the mean, since the
leaf still drives about 1,000 um of wire ahead of each repeater and the
tree builder did not balance that branch. In ``signoff_r11`` the skew was
0.416 ns. A tree that sees both groups, for example a copy of the
settings clock gate placed among the far registers before the tree is
built, is the mend not yet tried. Sign-off's clock items, hold and setup
pass with this skew. The layout picture is ``doc/images/layout_r12.png``
(``scripts/placement_image.py`` on the run's ``6_final.def``).

Not done
--------

The hand-off documents were brought to this run after it
(``runs/docs_check.rst``). Its IR maps were not read for the hot spots
of ``tb/pending``, the glitch estimate and the power groups were not run
on it, and no ``signoff run --release`` was made. The clock skew miss of
the own check is not mended.
