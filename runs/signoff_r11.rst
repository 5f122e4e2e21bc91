Run signoff_r11: the layout of the repaired RTL
================================================

Run ``signoff_r11`` was one ``make signoff NUM_CORES=12 RECORD=1`` from a
clean clone of commit 28ee251 with an empty build folder: the RTL
repaired and frozen at f0a9420 (``runs/rtl_repairs.rst``), laid out with
the flow of ``signoff_r10`` (the tree sized by level, shared tie cells,
slew sizing) and the eco stage of 55419b4. While it routed, the bench
commit b4d63aa was merged into the clone, so its sign-off read the bench
with the power-on reset of that commit; no input of a flow stage
differs. It took 252 minutes (detailed routing 89, of which 36 in
one worker of the third iteration, the eco stage 76, sign-off
49, the own checks 16).

Three earlier starts from commits 884965f, 6b2f596 and f0a9420 were
stopped in global routing, in detailed routing and in synthesis, because
the RTL or the bench changed under them (``runs/runs.rst``).

Sign-off failed on two checks::

   FAIL  slack        41 of 42 items passed, 272 s
           fail setup/func/slow_1p08V_125C: -0.022559 ns (at least 0), pix_in_sof to u_pixel_input/processing$_DFFE_PN0P_/D; 1 of 18088 endpoints miss, by 0.02256 ns in all
   FAIL  clocks       14 of 16 items passed, 504 s
           fail slew/func/typ_1p20V_25C: 402.13 ps (at most 150), u_lag_removal/decay[29]$_DFF_PN0_/CLK; 27 of 8137 pins over
           fail slew/shift/typ_1p20V_25C: 402.13 ps (at most 150), u_lag_removal/decay[29]$_DFF_PN0_/CLK; 27 of 8137 pins over
   PASS  drc          3 of 3 items passed, 2590 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL mozarkite_xic (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them bench (twelve runs), gatesim (24 of
24), mutants, coverage, crossings (with the new ``trst_n`` entry), equiv,
rtl, electrical, routing, antenna, IR, DRC and LVS, and the goals.

Setup
-----

The failing path runs from ``pix_in_sof`` (input budget 3.9 ns) through
the input stage's frame decision to ``u_pixel_input/processing``. After
three gates it passes 26 rebuffer cells, each driving only the next, that
timing repair strung before routing, about 3 ns at the slow corner
(``runs/signoff_r11_paths.rst``). The eco stage only sizes setup paths,
and its ``func`` steps read -0.015 ns before and -0.028 ns after. Run
``eco_trial_r11`` removed the string on a copy of the database with the
eco stage of fb75571, and sign-off's slack check then passed with
+0.053 ns. The next worst endpoint is ``u_state_store/unserved[10]``,
the pacing count added in f0a9420, whose decrement follows the pixel
decision in the same clock.

Clock slew
----------

The lag unit's settings registers (``weight`` and ``decay``, loaded once
a frame through the clock gate ``u_lag_removal/u_settings_gate``) feed
the multipliers of every lag term and were placed up to 530 um apart. The
tree built leaves of five or six sinks over such spans, for example
``clknet_4_13_0_u_lag_removal_settings_clk``, an ``sg13g2_buf_16`` whose
sinks span 537 x 529 um. An own timing session at the typical corner
with sign-off's parasitics read 0.15 to 0.40 ns at 20 of the 32
``decay`` clock pins. In ``signoff_r10`` the worst clock slew was
74.5 ps. A leaf split by distance, or a cluster diameter for the tree
builder, is not written yet.

Figures
-------

==========================================  ======================  ======================
Figure                                      ``signoff_r10``         ``signoff_r11``
==========================================  ======================  ======================
``power_mw`` over the virus window          145.73 mW               145.71 mW
``clock_power_mw``                          17.50 mW                17.56 mW
``sequential_power_mw``                     61.49 mW                62.05 mW
``combinational_power_mw``                  21.98 mW                21.33 mW
synthesized cells                                                   44,642
placed cells                                52,255                  53,322
standard-cell area                          944,537 um2             951,114 um2
utilization, routed                         53.5%                   53.7%
setup, ``func`` slow / typical / fast       +0.153 / +1.721         -0.023 / +1.728
                                            / +2.594 ns             / +2.573 ns
setup, ``shift`` slow / typical / fast      +14.012 / +16.305       +13.870 / +16.174
                                            / +17.561 ns            / +17.494 ns
hold, slow / typical / fast, both modes     +0.142 / +0.085         +0.160 / +0.116
                                            / +0.038 ns             / +0.062 ns
clock latency, worst (sign-off)                                     2.559 ns
clock skew (sign-off)                                               0.413 ns
clock slew, worst at typical                74.5 ps                 402.1 ps
port register skew                          0.274 ns                0.266 ns
IR drop, sign-off worst                     6.12 mV (0.51%)         6.07 mV (0.51%)
wire length                                 3.30 m                  3.38 m
workload energy over the window             1,910 nJ                1,909 nJ
==========================================  ======================  ======================

Placed cells grew by 1,067 over ``signoff_r10``, from the repaired RTL
and a new placement together; the difference was not broken down. Power
and the goals stay where ``signoff_r10`` left them.

Own checks
----------

``make signoff`` ran every own check on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make four-state`` (final netlist)
     - PASS, no unknown control output in 1,591 ``pix_clk``, 271
       ``ring_clk`` and 343 ``tck`` samples
   * - ``make scan-shift``
     - PASS, 8 chains of 1,017 to 1,018 flip-flops (8,137), the pattern
       at every ``scan_out`` after exactly its chain's length
   * - ``make bist-netlist``
     - PASS, done after 46.2 us in 17 polls with fail 000; ``u_line_1``
       stuck gave 080. The BIST bench now checks IDCODE and the IR
       capture right after ``trst_n``, and the routed netlist passes it.
   * - ``make check-floorplan``
     - clean; utilization 52.3% after detailed placement, chains of
       1,017 and 1,018
   * - ``make clock-check``
     - PASS, worst insertion 2.730 ns (``tck``, ``shift``, slow), worst
       skew 0.416 ns (``pix_clk``, ``func``, slow), macros -0.115 to
       +0.016 ns against the mean flip-flop arrival
   * - ``make views``
     - PASS, 19 views, 308 abstract pins, 6 models within 20 ps of the
       block at every port
   * - ``make ir-maps``
     - PASS, 0.639% (VDD, 7.67 mV) and 0.618% (VSS, 7.42 mV) at 1.25 times
       the virus power, against 2%

Not done
--------

The hand-off documents were not brought to this run, since it is not
signed off. The glitch estimate and the power groups were not run on it,
and its IR maps were not read for the hot spots of ``tb/pending``. The
``runs/signoff.csv`` that the run wrote into its clone was not taken
over, so the committed one is still that of release 1.1.
