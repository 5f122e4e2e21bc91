Run signoff_r10: sized clock tree, shared tie cells and slew sizing
===================================================================

Run ``signoff_r10`` was one ``make signoff NUM_CORES=12 RECORD=1`` from a
clean clone of commit a48cf68 with an empty build folder, the first full
run of the flow of release 1.2: the clock tree sized by level
(``runs/clock_tree_sizing.rst``), tie cells shared by up to eight loads
(``flow/tie_share.tcl``), data drivers over 0.75 ns at the slow corner
swapped up ahead of timing repair (``flow/slew_sizing.tcl``) and the
macro branches levelled to a lead of about 0.1 ns. It took 210 minutes
(detailed routing 70, the eco stage 62, sign-off 41, the own checks 15).

Sign-off ended with one failure, on the slew of one macro pin at the fast
corner in both modes::

   FAIL  electrical   17 of 19 items passed, 224 s
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_state_lo_1/u_macro/A_BIST_MEN 0.391 ns (at most 0.38)
           fail slew/shift/fast_1p32V_m40C: 1 pins over; worst u_state_lo_1/u_macro/A_BIST_MEN 0.391 ns (at most 0.38)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL mozarkite_xic (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed (four-state, scan shift, BIST on the routed
netlist, floorplan check, clock check, views, IR maps). The goals include
the two of release 1.2, ``clock_power_mw`` at most 20.7 and ``power_mw``
at most 151.

Cause
-----

The pin is driven by ``wire21212``, a long-wire buffer of repair that
stands in band S at (1391, 714) um and reaches A_BIST_MEN on the north
edge of row B at (1394, 1123) um and one more load in band N. Its wire
crosses 400 um of macro rows C and B, where no buffer can stand. The eco
stage's first step swapped it from ``sg13g2_buf_8`` to ``sg13g2_buf_16``
in shift, which still left 0.39 ns at the pin, and the later steps
logged ``wire21212 (sg13g2_buf_16) is over its limit and has no larger
size here``. In run ``signoff_r9`` the same bus met the limit on another
placement. The eco stage now gives such a pin a buffer of its own,
inserted at the pin and legalized beside it (commit 55419b4). Run
``eco_trial_r10`` tries that on a copy of this run's routed database.

Figures
-------

==========================================  ======================  ======================
Figure                                      ``signoff_r9``          ``signoff_r10``
==========================================  ======================  ======================
``power_mw`` over the virus window          163.26 mW               145.73 mW
``clock_power_mw``                          34.55 mW                17.50 mW
``sequential_power_mw``                     61.80 mW                61.49 mW
``combinational_power_mw``                  22.15 mW                21.98 mW
``macro_power_mw``                          44.77 mW                44.76 mW
placed cells                                59,228                  52,255
standard-cell area                          1,038,303 um2           944,537 um2
utilization, detailed placement (own)       53.2%                   52.2%
utilization, routed                         55.4%                   53.5%
setup, ``func`` slow / typical / fast       +0.218 / +1.790         +0.153 / +1.721
                                            / +2.624 ns             / +2.594 ns
setup, ``shift`` slow / typical / fast      +12.814 / +15.663       +14.012 / +16.305
                                            / +17.301 ns            / +17.561 ns
hold, slow / typical / fast, both modes     +0.207 / +0.126         +0.142 / +0.085
                                            / +0.065 ns             / +0.038 ns
clock insertion, worst (own clock check)    2.345 ns                2.579 ns
clock skew, worst (own clock check)         0.298 ns                0.429 ns
macro clock pins against the flip-flops     -0.080 to +0.035        -0.163 to +0.054
clock slew, worst at typical                61.8 ps                 74.5 ps
port register skew                          0.190 ns                0.274 ns
IR drop, sign-off worst                     6.61 mV (0.55%)         6.12 mV (0.51%)
IR drop, own maps at 1.25 times, VDD / VSS  0.70% / 0.65%           0.64% / 0.61%
wire length                                 3.39 m                  3.30 m
workload energy over the window             2,139 nJ                1,910 nJ
==========================================  ======================  ======================

Setup in ``func`` at the slow corner stays above the +0.15 ns that the
hand-off asks for, by 3 ps, and hold at the fast corner is 0.038 ns beyond
the 0.05 ns uncertainty, above the +0.010 ns asked for. The worst setup
path now runs from ``u_motion_detect/u_line_control/column_zero`` to
``u_motion_detect/east_diff[11]`` (``runs/signoff_r10_paths.rst``). The
lag settings path that was worst in ``signoff_r9`` is faster: in an own
timing session on each layout (slow corner, sign-off's parasitics,
ideal clocks, so the figures are not sign-off's), ``decay[2]`` became an
``sg13g2_sdfrbpq_2`` and its first two stages went from 2.388 ns (Q at
1.541 ns slew into 245 fF, then ``fanout21228`` at 0.907 ns) to 1.672 ns
(0.815 ns and 0.737 ns of slew), and the path's slack in that session
from 0.449 to 1.188 ns. The launch-clock lateness through
``u_lag_removal/u_settings_gate`` was not measured again.

The clock tree is longer and its skew larger than on the buf_16 tree,
within the limits of 3.0 ns, 0.6 ns and 0.2 ns early. The tree stage
estimate (``make clock-check`` on ``5_1_grt.odb``, placement parasitics)
had read 3.059 ns of insertion (``tck`` in shift) and one macro 0.214 ns
early, both over their limits, where the extracted figures above are
2.579 ns and 0.163 ns. The same estimate read 2.945 ns on
``signoff_r9``'s global-route database for 2.345 ns extracted.

Own maps and hot spots are in ``runs/ir_virus.rst``, power by group in
``runs/power_groups_r10.rst``. ``runs/signoff.csv`` was written by the
run in its own clone but is not committed, since the committed file is
the record that release 1.1 compares.
