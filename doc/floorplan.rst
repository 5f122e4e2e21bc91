Floorplan and clocking
======================

Mozarkite-XIC is a rectangle 1.5 wide for 1 high, with the long side
north. The twelve macros stand in four rows of three, and the standard
cells fill two logic bands between them. ``flow/floorplan.py`` (``make
outline``) writes the outline, the macro placement, the keep-outs and the
pin placement from one number, the standard-cell area after global
placement. ``flow/pdn.tcl`` builds the power grid and
``flow/supply_pads.tcl`` the landing pads. Figures marked as estimates
have not been measured on a layout yet.

Outline
-------

The core must hold the standard cells and the macros at 53% utilization,
counted after global placement and before the clock tree. The cell area
is 914,000 um2, taken from run ``ci_flow`` (914,184 um2 with
``LAG_TERMS`` = 2). The macro area is 12 x 784.48 x 191.34 um =
1,801,229 um2. The core area is therefore (914,000 + 1,801,229) / 0.53 =
5,123,074 um2. The die is 1.5 times as wide as it is high, and the core
lies inside margins of 10.08 um east and west and 11.34 um north and
south. The script solves for the core height, rounds it to whole 3.78 um
rows and then snaps the die to the manufacturing grid. Run ``outline``
records the result:

=========================================  ==============================  ==============
Figure                                     Value                           Source
=========================================  ==============================  ==============
die                                        2,800.98 x 1,867.32 um (1.5:1)  ``outline``
core                                       2,780.64 x 1,844.64 um          ``outline``
planned utilization                        52.9%                           ``outline``
utilization, global placement              52.9%                           ``ci``
utilization, detailed placement            53.2% (925,714 um2 of cells)    ``ci``
=========================================  ==============================  ==============

``scripts/check_floorplan.py`` holds the placed design to 51 to 55% and
to an aspect ratio within 0.005 of 1.5.

Macro rows
----------

Every macro row is centred in the core with gaps of 99.68 um (west) and
100.16 um (east) between its macros, which stand at x = 123.84, 1,008.00
and 1,892.64 um. Rows A and D lie on the north and south edges of the
core, and rows B and C stand back to back in the middle.

===  ============  ======================================  ===========  ============
Row  y (um)        Macros, west to east                    Orientation  Pins face
===  ============  ======================================  ===========  ============
A    1,664.64      ``u_state_hi_0``, ``_1``, ``_2``        R0           south, band N
B    932.22        ``u_state_lo_0``, ``_1``, ``_2``        MX           north, band N
C    740.88        ``u_line_0``, ``u_motion_0``, ``_1``    R0           south, band S
D    11.34         ``u_line_1``, ``u_motion_2``, ``_3``    MX           north, band S
===  ============  ======================================  ===========  ============

Band N (1,123.56 to 1,664.64 um, 541.08 um high) holds the input
register, the state store, offset and gain, lag removal and the
write-back FIFO.
Band S (202.68 to 740.88 um, 538.20 um high) holds defect interpolation,
motion detection, blend, the output register, the ring node, the TAP and
the BIST controller. The macro pins lie on one long edge, and each row is
turned so that this edge faces the band that uses the macro. A read leaves
the macro about 6.5 ns into the 8.69 ns cycle, so every ``A_DOUT`` goes
straight to a capture flip-flop in the band. ``flow/capture_flops.tcl``
moves each capture flip-flop to its pin, 10.5 um outside the macro edge,
before the scan chains are stitched. In run ``ci`` no ``A_DOUT`` net has a
buffer and the farthest capture flip-flop is 47 um from its pin.

Every macro has a 10 um placement keep-out, clipped to the core, and the
macro power grid keeps a 2 um halo. ``check_floorplan.py`` fails on a
missing keep-out, a cell inside one, a wrong orientation, an uneven row
and rows out of order.

Gaps and crossings
------------------

The macros block Metal1 to Metal4, so a signal crosses a macro row only
through one of its two gaps. A north-south crossing uses the vertical
layers, Metal2 and Metal4. Metal3 and Metal5 run east-west and carry
nothing across a row. ``flow/tracks.tcl`` puts the vertical tracks of
Metal1 to Metal5 at a pitch of 0.48 um, so a gap of 99.68 um holds 207
tracks a layer and one of 100.16 um holds 208. Each gap therefore offers
about 414 vertical tracks. ``flow/fastroute.tcl`` holds back 65% of Metal2
and 15% of Metal4 for the detailed router, which leaves the global router
about 72 + 176 = 248 tracks a gap.

The crossing signals below are counted from the nets of
``rtl/mozarkite_xic.sv`` with each unit in its band. The count is an
estimate until global routing reports the crossings of the placed
design.

========================  =======================================================  =====  ======
Gaps                      Crossing signals                                         Count  Tracks
========================  =======================================================  =====  ======
row A, west               ``st_valid``, ``st_ready``, ``st_sof``, ``st_data``      131    414
row A, east               ``wb_valid``, ``wb_ready``, ``wb_keep``, ``wb_sof``,     86     416
                          ``wb_data``
rows B and C, both gaps   stage 3 beat to defect and motion (44), filtered         176    830
                          pixel to write-back (18), shadow fields of offset,
                          gain and lag (82), configuration and halt levels (12),
                          BIST controls (14) and one compare result (6) for the
                          six state macros
row D, west               register ring pins                                       22     414
row D, east               test pins                                                23     416
========================  =======================================================  =====  ======

The corrected pixel stream takes the western gap of rows B and C and the
filtered pixels return through the eastern gap. The count for rows B and
C assumes that the placer keeps the BIST comparators of the state macros
beside their capture flip-flops in band N. If it kept them in band S, 384
read-data bits would cross instead of 6, and the 554 signals would exceed
the 496 tracks that the global router sees in the two gaps.

Pins
----

``flow/floorplan.py`` spreads each pin group evenly over its span and
alternates the layers given. Pins are 0.24 x 1.0 um on the track grid.
The spans follow from the macro positions above.

=====  ============================================  ======================  ==============  ====
Edge   Group                                         Span (um)               Layers          Pins
=====  ============================================  ======================  ==============  ====
north  state records, over the west gap of row A     x 908.32 to 1,008.00    Metal2, Metal4  131
north  write-back, over the east gap of row A        x 1,792.48 to 1,892.64  Metal2, Metal4  86
west   ``pix_clk``, ``pix_rst_n``, pixel input       y 1,231.78 to 1,556.42  Metal3          23
east   pixel output                                  y 310.32 to 633.24      Metal3          21
south  ring, over the west gap of row D              x 908.32 to 1,008.00    Metal2, Metal4  22
south  test, over the east gap of row D              x 1,792.48 to 1,892.64  Metal2, Metal4  23
=====  ============================================  ======================  ==============  ====

West and east pins take the middle 60% of their band. The 131 state
record pins are 0.76 um apart, 1.52 um on each layer.

Power grid
----------

=================  ===========  =====  =======================  ==========
Layer              Direction    Width  Pitch                    Rail share
=================  ===========  =====  =======================  ==========
Metal1 rails       east-west    0.44   one a cell row
Metal5 straps      east-west    2.4    30.24, VDD to VSS 15.12  7.9%
TopMetal1 stripes  north-south  12.0   35, VDD to VSS 17.5      34%
Metal5 macro grid  east-west    4.0    20, over each macro
=================  ===========  =====  =======================  ==========

Widths and pitches are in um. The rails reach TopMetal1 through via
stacks cut to four columns, so that Metal2 to Metal4 keep most of their
tracks under the stripes. The Metal5 straps form a grid of their own
because they run parallel to the rails. That grid and the rails' stacks
do not see each other, so each strap is centred between two rails, 5.5
rows above the core's lower edge and then every four rows, VDD and VSS
in turn, 0.38 um clear
of the rails' via pads. A strap over a rail gave overlapping TopVia1
arrays and Metal5 notches there (rules TV1.a, TV1.b and M5.b), and over
a rail of the other net a supply short. The macro grid's straps reach
out to the nearest TopMetal1 stripe of their net, over the rails beside
the macro, so ``flow/via_trim.tcl`` takes out the rail stacks under them
(56 stacks), and those rails keep the stacks 35 um apart. The macro grid is dense enough
that every ``VDD!`` pin (38 um tall at the pin edge) is crossed by at
least one strap. Nothing is drawn on TopMetal2, which belongs to the
chip.

Each rail has five TopMetal1 landing pads, 20 um long at the die edge, on
the stripe of its net nearest to 1/4, 1/2 and 3/4 of the north edge and
1/3 and 2/3 of the south edge. The chip's taps land there, and the IR
analysis is fed only there. ``make power-sources`` writes the pad centres
into the ``[power]`` table of ``signoff/mozarkite_xic.toml``.

The limit is 2% at 1.25 times the virus power, which is 1.6% (19 mV of
1.2 V) at the virus power itself. The straps were sized with the
following estimate. A virus power of 150 mW draws 125 mA a rail, 25 mA a
pad. TopMetal1 at 34% a rail gives 0.063 ohm/sq north-south and Metal5
at 7.9% a rail 1.30 ohm/sq east-west, so the grid acts as a sheet of
sqrt(0.063 x 1.30) = 0.29 ohm/sq around each pad. Out to 900 um from a
12 um pad this drops 25 mA x 0.29 / pi x ln(75) = 10 mV. Rails, vias
and the macro grid add about 2 mV, so the estimate is 12 mV, 1.0% at
the virus power and 1.25% at 1.25 times it. The east-west straps are the
weak direction. The stripes cover 69% of the area with TopMetal1, under
the 70% of the kit's rule TM1.d, and the straps' pitch of eight rows
was the step taken from the first virus maps (``runs/ir_virus.rst``). The estimate takes a uniform
sheet and ignores the macros. The signoff power-grid check measures the
drop with the workload run's activity (see the README for the figures
and the run that made them).

Clocks
------

============  ======================  =========================================
Clock         Pin                     Root and tree
============  ======================  =========================================
``pix_clk``   west, band N            ``u_pix_clk_mux``, root buffers in the
                                      west gap of rows B and C, one balanced
                                      branch for each band
``ring_clk``  south, west gap of D    ``u_ring_clk_mux``, ring node in band S
``tck``       south, east gap of D    TAP directly, every other register
                                      through the two multiplexers in scan
============  ======================  =========================================

The multiplexers (``clock_mux``, ``sg13g2_mux2_2``) select ``tck`` when
``test_mode`` is 1, so the scan chains form one clock domain. The clock
gates are ``sg13g2_slgcp_1`` behind ``clock_gate`` in lag removal, blend,
the BIST controller and the ring node.

The insertion delay of ``pix_clk`` is budgeted as 0.8 ns for the trunk
from the pin to the root buffers, 1.2 ns for the band tree and 0.8 ns for
the leaf buffers and clock gates. That is 2.8 ns of the 3.0 ns limit. The
skew limit of 0.6 ns covers flip-flops and macro clock pins together.
Macro clock pins may arrive up to 0.2 ns before the mean flip-flop
arrival, which helps the read path and the macro input hold and leaves at
least 0.4 ns of the skew limit for the spread of the flip-flops. In scan
shift ``tck`` also crosses from the south pins to the ``pix_clk`` root,
and its insertion is held to the same 3.0 ns.

The tree is built by the flow's tree step (``CTS_CLUSTER_SIZE`` 8,
``CTS_BUF_DISTANCE`` 300 um) below root buffers that
``flow/clock_roots.tcl`` places in the west gap, one for each band and
one for the clock gates. Three scripts follow it. ``flow/clock_fanout.tcl``
splits every driver in the tree with more than eight loads into groups of
eight behind one more buffer, because the tree step drives the small
trees of the TAP and of a lag removal clock gate from one buffer with 16
loads. ``flow/clock_balance.tcl`` levels the two band branches and the
gates' branch of ``pix_clk``, and in scan shift the TAP's registers and
the ring tree against the pixel tree, by chains of buffers at their
roots. ``make clock-check`` measures insertion and skew of each clock in
both modes at both corners, and the offset of the macro clock pins (see
the README for the figures and their run).

Hold is repaired by the flow after the tree with both modes timed at
once, ``test_mode`` free and ``tck`` exclusive to the functional clocks.
That leaves out the paths that only one mode shows, such as ``ring_clk``
into a TAP scan neighbour in ``func`` and ``trst_n`` against the whole
scan tree in ``shift``, so ``flow/mode_hold.tcl`` repairs hold again in
each sign-off mode in a session of its own, and only where it misses.
The flow adds the ``shift`` port budgets on ``tck`` to its own
constraints so that hold repair on a port sees the functional setup paths
behind it.

Macro budgets
-------------

The macro read path has 8.69 ns less 6.84 ns of clock-to-output (about
6.5 ns with the 5% late derate), 0.26 ns of setup uncertainty and about
0.34 ns of scan flip-flop setup,
which leaves 1.25 ns for the wire to the capture flip-flop and the derate
on the unshared clock path. Run ``ci`` gives a worst ``A_DOUT`` setup
slack of 1.33 ns after placement with ideal clocks. The figure with the
built tree will come from ``signoff`` timing at the slow corner in
``func``.

The macro inputs need about 1.0 ns of hold at the slow corner, so about
one ``sg13g2_dlygate4sd3_1`` for each macro input pin. Before hold repair
run ``ci`` has a hold WNS of -0.66 ns at the slow corner and -0.27 ns at
the fast corner, and the worst slow-corner paths end at macro inputs. Hold repair follows the
clock tree, and the result will come from ``signoff`` timing at both
corners.
