Chip integration
================

Mozarkite-XIC is placed in the chip as one hardened block,
``mozarkite_xic``, of 2,800.98 x 1,867.32 um (run ``outline``). Its
signals are on Metal2 to Metal5, its power grid reaches up to TopMetal1,
and it draws nothing on TopMetal2, which the chip uses for its supply
straps over the block. The block is timed at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C, with the SRAM model at
-55 C) in two modes, ``func`` and ``shift``.

Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the final
database, and checks that each exists, that the abstract's pins equal
the top's ports and that the supply pins lie on TopMetal1 alone.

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
   * - Liberty timing model
     - corner (slow, typical, fast)
     - ``write_timing_model`` in a session of its own per corner, from
       the ``func`` constraints without driving cells
   * - netlist
     - block
     - ``write_verilog``, plain and with supplies
   * - SPEF
     - corner
     - the sign-off run's extraction
   * - SDC
     - mode and corner
     - the mode's constraints with the measured mean clock arrival
       written as a number

The mode SDCs take their port delays from the mean clock arrival at
the block's registers through a procedure of the sign-off command, so
the copy for the chip carries that arrival as a number for each corner.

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
on ``tck``. The pin spans on each edge are given in the floorplan
(*Pins*).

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
clocked from the same ``pix_clk`` and balanced to the block's insertion
delay, because the pixel and DRAM budgets count from the block's mean
register arrival. The block's insertion delay is budgeted at 2.8 ns and
limited to 3.0 ns. It is not measured yet and will be given with the
timing model once ``make clock-check`` has run on the built tree.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer of its own domain, so the chip may release it at
any time. The minimum lengths hold with every clock running.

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

Test access
-----------

``test_mode`` must be held at 0 in functional operation. At 1 the clock
multiplexers at the ``pix_clk`` and ``ring_clk`` roots select ``tck``,
the reset synchronizers are bypassed and the scan ports are ungated.
``scan_en`` high shifts the eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]`` at the 25 MHz of ``tck``. In run ``ci_flow`` the chains
held 1,014 and 1,015 flip-flops (8,118 in all). The chains are stitched
in placement order, so their lengths come with the final netlist.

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

``tdo`` is launched on the rising edge of ``tck``, and the chip's TAP
chain must retime it to the falling edge at its own pin. A BIST run uses
``pix_clk``, which must be running, and halts the pixel path until it
ends.

Power
-----

The supply pins are TopMetal1 landing pads, five for each rail. Each pad
is as wide as its 10 um TopMetal1 stripe and 20 um long from the die
edge. Three lie on the north edge on the stripe of their net nearest to
1/4, 1/2 and 3/4 of the edge, and two on the south edge nearest to 1/3
and 2/3. Stripes repeat every 35 um, so a pad centre lies within 17.5 um
of its fraction, and the VDD and VSS pads of a pair are 17.5 um apart
centre to centre with 7.5 um between them. For the present outline the
centres are as follows (``[power]`` in ``signoff/mozarkite_xic.toml``,
written by ``make power-sources``):

====  ======  ==========================================
Rail  Edge    Pad centres, x (um)
====  ======  ==========================================
VDD   north   700.58, 1,400.58, 2,100.58 (y 1,857.32)
VSS   north   683.08, 1,383.08, 2,118.08 (y 1,857.32)
VDD   south   945.58, 1,855.58 (y 10.00)
VSS   south   928.08, 1,873.08 (y 10.00)
====  ======  ==========================================

The static IR limit is 2% at 1.25 times the virus power, which the block
checks as 1.6% at the virus power, fed only at its pads. Because
the drops of the levels add, the chip must count the block's drop in its
own budget. The block's grid is sized for an estimated 1.0% at the virus
power, 1.25% at 1.25 times it (floorplan, *Power grid*), so its planned
share of a 2% chip budget is 1.25%, and the chip's straps and taps down to
the pads get the other 0.75%. The share is an estimate until the block's
drop is measured.

The block has no TopMetal2 shape, and ``scripts/check_floorplan.py`` fails
on one. The chip's TopMetal2 straps over the block must keep the kit's
rule TM2.bR. Two TopMetal2 lines must be 5 um apart where one of them is
wider than 5 um and they run side by side for more than 50 um. This holds
for straps and rings too. Two straps that come down side by side onto a
VDD and VSS pad pair, each no wider than its pad, keep the 7.5 um between
the pads. The block cannot measure the rule, so the chip's own check must
cover its straps over the block.

Register ring
-------------

The ring node's number, the packet format, the forwarding latency and
the registers are specified in the interface (``doc/interface.rst``,
*Register ring* and *Registers*).
