Run signoff_r16: antenna diodes at the SRAM edges
=================================================

Run ``signoff_r16`` was ``make signoff NUM_CORES=12 RECORD=1`` in a clone
of commit 326f2bb, on a new machine with an empty cache. Synthesis to the
tree stage ran first in the main checkout's build folder, from inputs
whose content equals 326f2bb's (the stage stamps are content hashes), and
that folder was then moved under the clone; global routing and every later
stage ran in the clone. It lays out the RTL of f0a9420 with the flow of
``signoff_r15`` plus the SRAM diodes of ``flow/macro_diodes.tcl`` before
global routing and their top-up in the eco stage's antenna step, and it
adds ``make antenna-strict`` to the own checks (``doc/floorplan.rst``,
*Antennas*). Stages ran from 00:23 (synthesis) to 05:37, sign-off from
05:37.

Diodes
------

The hook before global routing::

   macro_diodes: 2842 diodes created
   macro_diodes: 4 diodes created
   macro_diodes: 4176 places, nearest diode at most 49.3 um, 0 without one within 50 um

The eco stage's antenna step, after the hold buffers of its repair steps::

   antenna: 186 macro diodes added
   macro_diodes: 4176 places, nearest diode at most 49.8 um, 6 without one within 50 um

The six are ``A_BIST_DIN[17]`` of ``u_motion_0``, ``A_BIST_DIN[48]`` of
``u_motion_2``, ``A_BIST_DIN[26]`` and ``A_BM[22]`` of ``u_motion_3``,
and ``A_BIST_ADDR[0]`` and ``A_BIST_REN`` of ``u_state_hi_2``:
legalization took their new diodes past 50 um. The final database holds
3,032 such diodes, 206 that the router's and global routing's antenna
repair placed and one under a wire.

Strict antenna check
--------------------

``make antenna-strict`` on the eco stage's GDS, 4 threads beside sign-off,
the deck 2,605 s::

   strict antenna deck, report .../checks/antenna/antenna.lyrdb
   gates at or over the ratio 200: 0; over 220: 0; tolerated (up to 220): 0
   antenna: PASS

The same check on this run's GDS before the eco stage (``base``
variant, 3 threads, 1,980 s) failed: 58 transistor gates at 200 or more
(48 over 220, worst 542.5 on Metal3 at ``u_state_store/_9188_``) in 29
cells. ``check_antennas`` on that database reported 28 nets, and each
listed cell has an input on one of them, the macro ``u_state_lo_0`` too:
its gate on ``net21535`` (``A_BIST_ADDR[3]``) read 425.0 on Metal3 in the
deck and 412.1 at the pin in ``check_antennas``. On this database the
deck found nothing that ``check_antennas`` missed. The eco stage's
antenna repair then cleared them (3 left after its first route, 0 after
one round).

Sign-off
--------

::

   PASS  routing      6 of 6 items passed, 4246 s
   PASS  drc          3 of 3 items passed, 5993 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL mozarkite_xic (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record.

==========================================  ======================  ======================
Figure                                      ``signoff_r15``         ``signoff_r16``
==========================================  ======================  ======================
verdict                                     PASS, 29 passed         FAIL, 28 passed
``power_mw`` over the virus window          145.77 mW               146.04 mW
``clock_power_mw``                          17.56 mW                17.59 mW
placed cells                                53,344                  56,644
standard-cell area                          951,326 um2             970,386 um2
utilization, routed                         53.7%                   54.0%
setup, ``func`` slow / typical / fast       +0.032 / +1.731         +0.048 / +1.729
                                            / +2.587 ns             / +2.587 ns
setup, ``shift`` slow                       +14.027 ns              +14.021 ns
hold, slow / typical / fast, both modes     +0.153 / +0.107         +0.158 / +0.117
                                            / +0.034 ns             / +0.062 ns
clock latency, worst (sign-off)             2.438 ns                2.439 ns
clock skew (sign-off)                       0.396 ns                0.392 ns
clock slew, worst at typical                86.6 ps                 92.6 ps
port register skew, worst                   0.260 ns                0.258 ns
IR drop, sign-off worst                     6.17 mV (0.51%)         6.03 mV (0.50%)
wire length                                 3.38 m                  3.41 m
==========================================  ======================  ======================

The placed cells include the 3,239 antenna diodes.

Electrical fails at the slow corner in both modes: the slew at
``u_state_lo_2/u_macro/A_DIN[55]`` is 0.6697 ns and at
``u_motion_0/u_macro/A_DIN[51]`` 0.6304 ns, against 0.5952 ns. Each pin
is driven by a hold delay cell (``u_state_lo_2/hold23558`` and
``u_motion_0/hold23606``, ``sg13g2_dlygate4sd3_1``) that the eco stage
already reported in its first step as over its limit with no larger size
to take, and the net now also carries the pin's diode. The eco stage
neither buffers such a net nor moves the delay cell; that is open.

Own checks that ran beside sign-off:

* ``make four-state``: PASS, no unknown control output in 1,591
  ``pix_clk``, 271 ``ring_clk`` and 343 ``tck`` samples;
* ``make scan-shift``: PASS, 8 chains of 1,017 to 1,018 flip-flops;
* ``make bist-netlist``: PASS, done after 46.2 us with fail 000;
  ``u_line_1`` stuck gave 080;
* ``make check-floorplan``: clean, 52.3% after detailed placement;
* ``make antenna-strict``: PASS (above).

After sign-off, ``make clock-check`` gave CLOCK-TREE PASS: worst
insertion 2.561 ns (``tck`` in ``shift``, slow) and worst skew 0.394 ns
(``pix_clk`` in ``func``, slow), against 3.0 and 0.6 ns. ``make views``
gave VIEWS PASS: 19 views, 308 abstract pins, 6 models within 20 ps of
the block at every port. ``make ir-maps`` had not ended when this was
written, and its result is not recorded.

Not done
--------

* Electrical fails (above); no ECO was run on it.
* The layout picture is ``doc/images/layout_r16.png``.
