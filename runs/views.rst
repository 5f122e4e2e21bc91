Hand-off views of the final_r2 layout
=====================================

``make views`` was run on the layout of run ``final_r2`` (the database
after ``make eco`` in ``build/r2``, with the sign-off run's parasitics).
It found two faults in the views that the earlier run had written
without complaint, and both are fixed. The views now pass every check.

Clock nets without parasitics
-----------------------------

The timing model sessions warned STA-1648 for 213 clock buffers, and the
new annotation check after ``read_spef`` fails on them::

    PARASITICS func slow_1p08V_125C FAIL: 213 driven nets without parasitics, 41 with some loads missing
    VIEWS FAIL: nets without parasitics in slow_1p08V_125C.spef

The clock tree builder names its buffers and nets after flat net names,
and the database keeps the '/' of those names escaped
(``clkbuf_0_u_blend\/table_clk``, ``clknet_leaf_0_u_blend\/table_clk``).
Sign-off's SPEF writes the names without the escape, so the openroad
sessions, which read the database, find neither the 213 buffers nor
their 213 output nets, and the 41 clock gates that drive them lose those
loads. ``sta`` on the hand-off netlist is not affected, because the
netlist and the SPEF match there.

The flow now renames the buffers after the tree is built
(``flow/clock_names.tcl`` in the tree stage) and the nets at the start of
``make eco`` (``flow/eco_names.tcl``). For this run, on a layout from
before that change, the renaming was made in a scratch copy of the database, replacing the
escaped '/' with '_' in the names of the 213 buffers and of the 213 nets
that they drive. The three sign-off SPEFs were copied with the same 426
names changed in their name maps, rather than extracted again, so the
parasitics stay sign-off's own values and only the names differ. A copy
with the buffers renamed and the nets left as they were still fails
(213 driven nets without parasitics, 0 partly), so the renaming must
cover the nets too. On the renamed copy every session passes::

    PARASITICS func slow_1p08V_125C PASS: every driven net annotated, 344 drivers without a load

The 344 drivers are the outputs of 333 dummy clock loads and the 11
unread inputs ``st_data[127:117]``, whose nets hold no other pin.

Clock-to-output of the models
-----------------------------

The new port check times each model against the block at its corner and
mode. On the ``func`` slow model of the earlier run it failed at 111 of
the 118 timed outputs, with the model up to 109 ps late::

    VIEWS FAIL: func slow_1p08V_125C: pix_out_data[0] clock-to-output (rise) differs by -0.098 ns (slack 3.907 ns in the model, 4.005 ns in the block)

``write_timing_model`` keeps the SDC's 20 fF output load in the
clock-to-output it measures, and its load table then adds the chip's
load on top of the port net's own capacitance, so the load was counted
twice. The models are now written from the mode's constraints without
``set_load`` as well as without ``set_driving_cell``. The late
clock-to-output then agrees within 6 ps at every corner.

The model holds one clock-to-output table, the late one, and uses it for
early paths too. Its early clock-to-output therefore reads up to 90 ps
late at the slow corner and 56 ps at the fast corner. The check holds it
only against reading early, and ``doc/integration.rst`` gives the figures
as margins for the chip. In ``func`` the reset inputs are bounded by
``set_max_delay -ignore_clock_latency``, which the model's recovery arcs
cannot express (the model gives ``pix_rst_n`` 2.01 ns more slack at the
slow corner, about the clock's mean arrival), so they are shown and not
judged.

Bad inputs
----------

Each new check was run once on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the database of ``final_r2`` as it stands, with sign-off's SPEF
     - the first session fails (213 nets, 41 gates partly), 27 s
   * - the copy with only the buffers renamed
     - fails, 213 driven nets without parasitics
   * - the ``func`` slow model with the rise setup of ``pix_in_data[3]``
       moved from -0.704 to -0.654 ns
     - fails, ``pix_in_data[3] setup (rise) differs by -0.050 ns``
   * - the ``func`` slow model of the earlier run
     - fails at 111 outputs, up to 0.109 ns late
   * - a copy of ``scripts/write_views.tcl`` that also reads the fast
       cell library
     - fails, the session holds libraries of two corners

The first version of the port check compared the worse edge of each port
alone and passed the altered setup, because the port's fall setup was
the larger one. It now compares rise and fall. The sessions were already
one corner each, and the added check holds them to it. The fast cell
library shares the single analysis corner with the slow one rather than
adding a second, so the check reads the libraries' names as well as
the corner count.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - Earlier run
     - This run
   * - clock buffers and nets without parasitics in the view sessions
     - 213 and 213, 41 gates partly
     - none, 344 drivers without a load listed
   * - ``pix_clk`` mean register arrival, slow, typical, fast
     - 2.061, 1.335, 0.925 ns
     - 2.070, 1.342, 0.929 ns
   * - ``ring_clk`` mean register arrival
     - 1.296 ns
     - 1.339 ns
   * - timing models
     - 3, ``func``
     - 6, ``func`` and ``shift``
   * - clock-to-output, model minus block, worst
     - 0.109 ns late
     - 0.006 ns
   * - early clock-to-output, model minus block, worst
     - 0.194 ns late
     - 0.086 ns late
   * - setup and hold, model minus block, worst
     - below 1 ps
     - below 1 ps
   * - views
     - 16
     - 19
   * - time of ``make views``
     - 2 min 50 s
     - 4 min 52 s

The sessions of one corner and mode take about 30 s to write the views
and 17 s to time the block in ``sta``. The model's session takes under
a second.

The currents of the landing pads in ``doc/integration.rst`` were summed
from the branch currents that the IR analysis of run ``final_r2`` wrote
for each rail. Each pad's sum is the current of the branches that leave
its source square, and the five pads give 90.27 mA (VDD) and 90.26 mA
(VSS), which is the rail current of 108.4 mW at 1.2 V. This sum was made
once for this record and is not a script of the project.

Not checked
-----------

The renaming was made in a copy of the database and in the SPEF copies,
not by the flow, so the views of the final layout must be written again
once the flow renames the clock tree. The ``PLACED=1`` path of ``make
views`` was not run, and it has no SPEF, so its models go unchecked. The
check does not judge the margins that the models lose to the derate and
the input slew, only reports them. The GDS is checked for presence
alone. The README still counts 16 views.
