Chip integration
================

Mozarkite-XIC is placed in the chip as one hardened block,
``mozarkite_xic``, with its signals on Metal2 to Metal5 and its power
grid up to TopMetal1. It draws nothing on TopMetal2, which the chip uses
for its supply straps over the block. The block is timed at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C, with the
SRAM model at -55 C) in two modes, ``func`` and ``shift``, and its views
are also written at the typical corner (1.20 V, 25 C).

The notes describe the layout of run ``signoff_r12``, which is signed
off (``runs/signoff_r12.rst``), although its clock skew is above what
the plan allows the tree (*Clocks* below). Release 1.1, the layout of run
``signoff_r9``, is the last released layout. Unless a figure names
another run, it comes from run ``signoff_r12`` and was printed from its
build folder by ``scripts/integration_figures.py``.
``make check-docs`` compares every figure here with a build folder.

Outline and pins
----------------

The die is 2,800.98 x 1,867.32 um, long side north.
The pins are on Metal2 to Metal4 and are spread evenly over their spans.

=====  ============================================  ======================  ==============
Edge   Ports                                         Span (um)               Layers
=====  ============================================  ======================  ==============
north  ``st_*``, over the west gap of row A          x 908.32 to 1,008.00    Metal2, Metal4
north  ``wb_*``, over the east gap of row A          x 1,792.48 to 1,892.64  Metal2, Metal4
west   ``pix_clk``, ``pix_rst_n``, ``pix_in_*``      y 1,231.78 to 1,556.42  Metal3
east   ``pix_out_*``                                 y 310.32 to 633.24      Metal3
south  ``ring_*``, over the west gap of row D        x 908.32 to 1,008.00    Metal2, Metal4
south  ``tck``, ``tms``, ``tdi``, ``tdo``,           x 1,792.48 to 1,892.64  Metal2, Metal4
       ``trst_n``, ``test_mode``, ``scan_*``,
       over the east gap of row D
=====  ============================================  ======================  ==============

The macro rows and the gaps are given in the floorplan (*Macros*).

Hand-off views
--------------

``make views`` writes every view into ``$(BUILD)/views/`` from the final
database and checks them. Each timing model and each SDC is written in
an openroad session that holds only its own corner's libraries.

.. list-table::
   :header-rows: 1

   * - View
     - Per
     - Source
   * - GDS
     - block
     - the flow's ``6_final.gds`` after ``make eco``
   * - LEF abstract
     - block
     - ``write_abstract_lef``, supply pins on the landing pads
   * - Liberty timing model, ``mozarkite_xic_MODE_CORNER.lib``
     - mode and corner
     - ``write_timing_model`` from the mode's constraints without driving
       cells and output loads
   * - netlist
     - block
     - ``write_verilog``, plain and with supplies
   * - SPEF
     - corner
     - the sign-off run's extraction
   * - SDC, ``MODE_CORNER.sdc``
     - mode and corner
     - the mode's constraints with the measured mean clock arrival
       written as a number

The mode SDCs take their port delays from the mean clock arrival at the
block's registers through a procedure of the sign-off command, so the
copy for the chip carries that arrival as a number for each corner.

The checks are the following:

* every view exists and is not empty, the abstract's pins equal the
  top's ports, and the supply pins lie on TopMetal1 alone;
* after the SPEF is read, every net with a load carries parasitics. A
  driver whose net has no other pin has no wire to extract and is listed
  instead (274 dummy clock loads and the 11 unread inputs
  ``st_data[127:117]`` in run ``signoff_r12``). The clock buffers that
  the tree adds under kept modules, and their nets, are renamed without
  '/' (218 each), because a '/' inside a flat name would not match the
  names in the SPEF;
* every model is timed against the block at its corner and mode (see
  *Timing models*).

In run ``signoff_r12`` the checks found 19 views and 308 abstract pins
equal to the ports (2 of them supplies on TopMetal1), and 6 models
within 20 ps of the block at every port.

Timing models
-------------

Each model is checked in two ``sta`` sessions per corner and mode, both
under the hand-off SDC of that corner and mode. One reads the hand-off
netlist and SPEF, the other the model inside a module of the same
ports. The rise and fall slack of every port is compared for setup and
hold, and for the clock-to-output, early and late. The comparison is
made first under the constraints the model was written with, that is
without driving cells and derates, and must agree within 20 ps. The
model's arcs are computed from the same netlist, parasitics and
constraints, and its only approximation is the output driver's load
table, which it interpolates at the chip's load. That residual was
8 ps at most in run ``signoff_r12``. 20 ps is about three times the
residual and less than half the 50 ps hold uncertainty, so a wrong arc is
caught before it could use up the margin that the constraints keep for
hold.

Two quantities are not held to 20 ps. The model has one clock-to-output
table, the late one, so its early clock-to-output reads late by the
block's early and late spread. It is only held against reading early.
The reset inputs are bounded in ``func`` by ``set_max_delay
-ignore_clock_latency``, which the model's recovery arcs cannot express,
so the check shows them without judging them. In ``shift`` they are
compared like every other input.

The model carries no derate and no input slew, so under the full
hand-off SDC (with its driving cells and derates) it reads optimistic
against the block. The chip must keep the following margins on paths
that it times against the model, or keep to the port budgets, which the
block's own sign-off meets with derate. Values are in ns, the worst over
all ports, and come from ``make views`` in run ``signoff_r12``.

==================  =====  =====  ===============  =====================  =============================
Corner and mode     Setup  Hold   Clock-to-output  Early clock-to-output  Early, constraints as written
==================  =====  =====  ===============  =====================  =============================
slow, ``func``      0.334  0.230  0.052            0.041                  0.071
slow, ``shift``     0.420  0.278  0.041            0.056                  0.085
typical, ``func``   0.202  0.137  0.028            0.035                  0.050
typical, ``shift``  0.256  0.171  0.025            0.048                  0.065
fast, ``func``      0.126  0.087  0.018            0.032                  0.040
fast, ``shift``     0.160  0.113  0.017            0.043                  0.052
==================  =====  =====  ===============  =====================  =============================

The last column is the early clock-to-output under the constraints the
model was written with. The largest setup margins are at ``pix_in_sof``
in ``func`` and at ``pix_rst_n`` in ``shift``. ``pix_in_sof`` starts the
path with the least setup slack in sign-off, and in ``shift``
``pix_rst_n`` drives the whole reset tree of the ``pix_clk`` domain.

Pins and budgets
----------------

Every input is timed as driven by ``sg13g2_buf_4``, and every output
carries 20 fF. Delays are in ns and count from the mean arrival of the
clock at the block's registers. Every output comes from a flip-flop, and
no path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input (min, max)
     - Output (min, max)
   * - west
     - ``pix_in_valid``, ``pix_in_data``, ``pix_in_sof``,
       ``pix_in_sol``, ``pix_in_eol``, ``pix_in_eof``
     - ``pix_clk``
     - 0, 3.9
     -
   * - east
     - ``pix_out_valid``, ``pix_out_data``, ``pix_out_sof``,
       ``pix_out_sol``, ``pix_out_eol``, ``pix_out_eof``
     - ``pix_clk``
     -
     - 0, 3.5
   * - north
     - ``st_valid``, ``st_data``, ``st_sof``, ``wb_ready``
     - ``pix_clk``
     - 0, 4.35
     -
   * - north
     - ``st_ready``, ``wb_valid``, ``wb_data``, ``wb_keep``, ``wb_sof``
     - ``pix_clk``
     -
     - 0, 4.35
   * - south
     - ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_sop``, ``ring_out_data``
     - ``ring_clk``
     - 0, 20
     - 0, 20
   * - south
     - ``tms``, ``tdi``, ``scan_en``, ``scan_in``, ``tdo``, ``scan_out``
     - ``tck``
     - 0, 20
     - 0, 20
   * - south
     - ``test_mode``
     - static in ``func``
     - 0, 20 on ``tck`` in ``shift``
     -

In ``shift`` every port other than ``tck`` is held to 0 and 20 ns each way
on ``tck``. In the hand-off SDC the mean arrival below is added to each
input delay and taken from each output delay, so that the delays count
from the clock pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Source
   * - ``pix_clk``
     - 8.69 ns
     - west
     - the chip's pixel clock, shared with the readout interface and the
       DRAM controller
   * - ``ring_clk``
     - 50 ns
     - south
     - the register ring's clock, asynchronous to ``pix_clk``
   * - ``tck``
     - 40 ns
     - south
     - the chip's TAP clock, asynchronous, also the scan shift clock

The block is timed with 0.26 ns of setup and 0.05 ns of hold uncertainty
on every clock. The readout interface and the DRAM controller must be
clocked from the same ``pix_clk`` and balanced to the block's mean
register arrival, because the pixel and DRAM budgets count from it. The
ring and the TAP chain are balanced to the arrivals of their own clocks
in the same way.

=======  ======================  ======================  =================  ======================
Corner   ``pix_clk`` mean (ns)   ``pix_clk`` range (ns)  ``ring_clk`` mean  ``tck`` mean, ``func``
                                                                            and ``shift``
=======  ======================  ======================  =================  ======================
slow     2.315                   2.037 to 2.776          1.308              2.499, 2.456
typical  1.469                   1.294 to 1.791          0.818              1.539, 1.580
fast     0.989                   0.872 to 1.220          0.542              1.036, 1.079
=======  ======================  ======================  =================  ======================

The mean is the midpoint of the early and late arrival at each
flip-flop, averaged over the flip-flops with the macros left out, as the
sessions of ``make views`` print it in run ``signoff_r12``. The range is
the earliest and latest arrival at a register without derate, from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the ``func``
models. The limit is 3.0 ns
of insertion and 0.6 ns of skew. This layout exceeds the skew limit,
because the lag unit's settings registers in the north band are clocked
late behind the repeaters of their gated clock (``runs/signoff_r12.rst``).

Resets
------

Each reset is active low and asserted asynchronously. ``pix_rst_n`` and
``ring_rst_n`` are released through a two-flop synchronizer of their own
domain, so the chip may release them at any time. ``trst_n`` releases
the TAP directly (see *Test access*). The minimum lengths hold with every
clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Pin
   * - ``pix_rst_n``
     - 4 ``pix_clk`` cycles
     - west
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - south
   * - ``trst_n``
     - 4 ``tck`` cycles
     - south

A reset of one domain leaves the other domains as they were. While a
reset or its synchronizer holds, ``st_ready``, ``wb_valid``,
``pix_out_valid`` and ``ring_out_valid`` are low. After ``pix_rst_n`` the
block discards records up to the next one with ``st_sof`` and ignores
pixels until a frame start finds that record (specification, *Record
alignment*). In ``shift`` the reset pins drive the reset trees directly.
In ``func`` each reset input is bounded to one period of its own clock
from the pin, without the clock's latency.

Test access
-----------

``test_mode`` must be held at 0 in functional operation, and
``scan_out`` is then 0. At 1 the clock multiplexers at the ``pix_clk``
and ``ring_clk`` roots select ``tck``, the reset synchronizers are
bypassed and the scan ports are ungated.
``scan_en`` high shifts the eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]`` at the 25 MHz of ``tck``. The chains are stitched in
placement order, and in run ``signoff_r12`` the eight chains hold
1,017 to 1,018 flip-flops, 8,137 in all (``make scan-shift``), so a full
load takes 1,018 shift clocks.

The TAP follows IEEE 1149.1 with a 4-bit instruction register:

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001, selected after Test-Logic-Reset
     - 32 bits, 0x14D58001
   * - MBIST
     - 1000
     - 13 bits, ``{fail[11:0], done}``. Update-DR with bit 0 set starts
       a run.
   * - BYPASS
     - 1111 and every unused code
     - 1 bit

The TAP follows ``tms`` from the first rising edge of ``tck`` after
``trst_n`` rises, and ``tms`` must be high at that edge, as the standard
recommends. ``tdo`` is launched on the rising edge of ``tck``, and the
chip's TAP chain must retime it to the falling edge at its own pin. A
BIST run uses ``pix_clk``, which must be running, and halts the pixel
path until it ends. On the netlist of run ``signoff_r12`` a run ends
after 46.2 us with every fail bit low (``make bist-netlist``).

Power
-----

The supply pins are TopMetal1 landing pads, five for each rail. Each pad
is as wide as its 12 um TopMetal1 stripe and 20 um long from the die
edge, and the two pads of a pair are 5.5 um apart. Three lie on the north edge on the stripe of their net nearest to
1/4, 1/2 and 3/4 of the edge, and two on the south edge nearest to 1/3
and 2/3. The centres are the points of ``[power]`` in
``signoff/mozarkite_xic.toml`` (``make power-sources``).

The currents are those of the sign-off IR analysis of run ``signoff_r12``
at the virus power of 145.8 mW (121.5 mA a rail at 1.20 V), taken over the
virus window of the workload run. Each is the sum
of the solver's branch currents that leave the pad, and the five sum to
the rail's current. The drop is linear in the load, so at 1.25 times the
virus power each current is 1.25 times as large.

====  =====  ========  ========  ===========  =============
Rail  Edge   x (um)    y (um)    Current, mA  At 1.25 x, mA
====  =====  ========  ========  ===========  =============
VDD   north  700.58    1,857.32  27.4         34.2
VDD   north  1,400.58  1,857.32  29.1         36.4
VDD   north  2,100.58  1,857.32  27.4         34.2
VDD   south  945.58    10.00     18.7         23.4
VDD   south  1,855.58  10.00     18.8         23.5
VSS   north  683.08    1,857.32  28.3         35.4
VSS   north  1,383.08  1,857.32  30.8         38.5
VSS   north  2,118.08  1,857.32  28.4         35.6
VSS   south  928.08    10.00     16.9         21.1
VSS   south  1,873.08  10.00     16.9         21.2
====  =====  ========  ========  ===========  =============

The north pads carry 69% of VDD and 72% of VSS, because three of the
five pads are there and band N holds the lag multipliers.

The static IR limit is 2% at 1.25 times the virus power, which the block
checks as 1.6% at the virus power, fed only at its pads. Because the
drops of the levels add, the chip must count the block's drop in its
own budget. The block's drop in run ``signoff_r12`` was 0.644% (VDD) and
0.623% (VSS) at 1.25 times the virus power (``make ir-maps``), so a 2%
chip budget leaves 1.36% for the chip's straps and taps down to the pads.

TopMetal2 belongs to the chip, and the block has no TopMetal2 shape
(``scripts/check_floorplan.py`` fails on one). The chip's straps over the
block must keep the kit's rule TM2.bR, in straps and rings alike: two
TopMetal2 lines must be 5 um apart where one of them is wider than 5 um
and they run side by side for more than 50 um. Two straps that come down
side by side onto a VDD and VSS pad pair, each no wider than its pad,
keep the gap between the pads. The block cannot measure the rule, so
the chip's own check must cover its straps over the block.

Estimates
---------

The SRAM macro is a black box from its LEF abstract in the layout
checks, and its timing and power come from the kit's Liberty. The
following figures rest on those models and are estimates:

* the pad currents and the IR drop, because the power is computed at
  the typical corner alone, with the macro's typical power model and
  the typical parasitics. The activity of the virus window has no cell
  delays, so glitch power is left out;
* fast-corner timing of paths that start or end at a macro, because the
  macro's fast model is at -55 C, not -40 C. No port path reaches a
  macro, since every port ends at a flip-flop, so the timing models'
  arcs do not depend on it.

Register ring
-------------

The ring node's number, the packet format, the forwarding latency and
the registers are specified in the interface (``doc/interface.rst``,
*Register ring* and *Registers*).
