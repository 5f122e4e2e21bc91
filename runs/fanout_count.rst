Fanout count of antenna diodes in the eco stage
===============================================

In every session of ``make eco`` in run ``signoff_r9`` (release 1.1),
OpenSTA reports twelve drivers over the Liberty's ``default_max_fanout`` of
8, with ``u_mbist/place19476/X`` the worst at 14. For the same pin, sign-off's
electrical check gives 5 and passes. This record finds the pins that make up
the difference. None of them is a logic load. They are the A pins of
antenna diodes (``sg13g2_antennanp``). OpenSTA counts them, and sign-off
leaves them out.

Data and commands
-----------------

The record reads the build folder of ``signoff_r9`` (read-only) with these
inputs:

* the eco database ``orfs/results/ihp-sg13g2/mozarkite_xic/eco/6_final.odb``
  and the stage databases before it (``base/4_cts`` to ``eco/eco_antenna``);
* the eco session logs ``eco_shift_1.log``, ``eco_func_1.log``,
  ``eco_shift_2.log`` and ``eco_func_2.log`` in the same folder (the logs
  under ``orfs/logs/.../eco`` contain no fanout report), and ``5_1_grt.log``
  and ``5_2_route.log`` of the route stages;
* sign-off's ``report.json`` and the STA output of its electrical check
  (``timing/func/slow_1p08V_125C``: ``max_fanout.rpt`` and ``sta.tsv``).

Three OpenROAD sessions were run in a scratch folder with one thread and
``nice -n 5``. Each took 4 to 12 s.

* The eco stage's setup, which is ``flow/corners.tcl`` (both corners'
  standard-cell and SRAM Liberty) plus ``constraints/func.sdc``, on
  ``6_final.odb``. It ran ``report_check_types -max_fanout -violators`` and
  listed every pin on each reported net with its cell, Liberty pin,
  direction, LEF class and placement. The SDC sets no fanout limit, so the
  constraints do not change the counts.
* The same database with the slow Liberty alone. ``disconnect_pin`` then
  detached the diodes of ``u_mbist/net19475`` in memory, and
  ``report_check_types -max_fanout`` ran again.
* An ODB-only session that counted logic loads and diodes on the twelve
  nets in each database from ``4_cts`` to the eco stage's ``6_final``.

Eco report
----------

Each of the four sessions prints the same first lines, before and after its
change (``eco_func_1.log``)::

   Pin                                   Limit Fanout  Slack
   ---------------------------------------------------------
   u_mbist/place19476/X                      8     14     -6 (VIOLATED)
   u_lag_removal/decay[20]$_DFF_PN0_/Q       8     13     -5 (VIOLATED)
   u_lag_removal/place19130/X                8     12     -4 (VIOLATED)
   u_state_lo_2/read_data[63]$_DFF_P_/Q      8     11     -3 (VIOLATED)

On the eco database, the same report from a fresh session lists the same
twelve pins. The counts on ``u_line_0/read_data[3]`` and ``[4]`` have grown
to 11, for a reason given under Cause.

Loads of the worst net
----------------------

Net ``u_mbist/net19475`` (15 instance terminals, no port) is driven by
``u_mbist/place19476`` (``sg13g2_buf_4``):

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Pin
     - Kind
     - Location (um)
   * - ``u_mbist/place19470``
     - sg13g2_buf_2
     - A
     - buffer input
     - 1950.24, 1617.84
   * - ``u_mbist/place19468``
     - sg13g2_buf_2
     - A
     - buffer input
     - 1458.24, 1198.26
   * - ``u_mbist/place19471``
     - sg13g2_buf_1
     - A
     - buffer input
     - 2526.24, 1629.18
   * - ``u_mbist/place19475``
     - sg13g2_buf_1
     - A
     - buffer input
     - 1665.60, 1175.58
   * - ``u_mbist/_1798_``
     - sg13g2_nand3b_1
     - B
     - logic input
     - 2525.28, 1632.96
   * - ``ANTENNA_10`` to ``ANTENNA_18`` (9)
     - sg13g2_antennanp
     - A
     - antenna diode (LEF class CORE ANTENNACELL)
     - 3 next to place19470, 6 next to place19471 and _1798_

All 14 pins are inputs in the Liberty, and the net contains no tap, tie,
filler or port. The other eleven nets have the same makeup:

.. list-table::
   :header-rows: 1

   * - Driver
     - OpenSTA
     - Logic loads
     - Diodes
   * - ``u_mbist/place19476/X``
     - 14
     - 5
     - 9
   * - ``u_lag_removal/decay[20]$_DFF_PN0_/Q``
     - 13
     - 4
     - 9
   * - ``u_lag_removal/place19130/X``
     - 12
     - 3
     - 9
   * - ``u_line_0/read_data[3]$_DFF_P_/Q``
     - 11
     - 5
     - 6
   * - ``u_line_0/read_data[4]$_DFF_P_/Q``
     - 11
     - 5
     - 6
   * - ``u_state_lo_2/read_data[63]$_DFF_P_/Q``
     - 11
     - 4
     - 7
   * - ``u_lag_removal/decay[26]$_DFF_PN0_/Q``
     - 10
     - 6
     - 4
   * - ``u_line_0/read_data[12]$_DFF_P_/Q``
     - 9
     - 5
     - 4
   * - ``u_motion_2/read_data[37..39]$_DFF_P_/Q`` (each)
     - 9
     - 5
     - 4
   * - ``u_offset_gain/place19327/X``
     - 9
     - 8
     - 1

No net has more than 8 logic loads. ``u_offset_gain/place19327/X``, at
exactly 8, is the only one at the limit.

Cause
-----

OpenSTA's fanout check (``CheckFanoutLimits::fanoutLoad``) visits every
load pin on the driver's net. For each one it adds the pin's
``fanout_load``, or the library's ``default_fanout_load`` when the pin has
none. The SG13G2 library sets ``default_fanout_load : 1`` and gives
``sg13g2_antennanp`` a single pin A with ``direction : input``, so each diode
counts as one load. The check does not look at the LEF class. Loading the
fast corner's Liberty as well does not double the count, because each pin
has one Liberty port in the network. The slow library alone gives the same
14, and the count always equals the number of pins on the net minus the
driver. With the nine diodes detached, the same session reports::

   u_mbist/place19476/X                      8      5      3 (MET)

Sign-off's STA gives the same raw figure (its ``max_fanout.rpt`` for
``func`` at the slow corner has ``u_mbist/place19476/X 8 14 -6``). It also
writes one ``diode`` line for every antenna-cell input on a driver's net
(nine for ``u_mbist/place19476/X``, nine for ``decay[20]``), and the
electrical check notes that "antenna diodes count as capacitance, and not
as fanout". Its result for every mode and corner is::

   fanout/func/slow_1p08V_125C: 0 pins over; worst u_mbist/place19476/X 5 (at most 8),
   u_lag_removal/decay[20]$_DFF_PN0_/Q 4 (at most 8)

That is 14 - 9 and 13 - 9.

The diodes come from antenna repair. The stage databases show the counts
(logic loads + diodes) for four of the nets:

.. list-table::
   :header-rows: 1

   * - Database
     - place19476/X
     - decay[20]/Q
     - read_data[3]/Q (u_line_0)
     - place19327/X
   * - base/4_cts
     - 5 + 0
     - 4 + 0
     - 5 + 0
     - 8 + 0
   * - base/5_1_grt
     - 5 + 9
     - 4 + 9
     - 5 + 0
     - 8 + 1
   * - base/5_2_route, base/6_final
     - 5 + 9
     - 4 + 9
     - 5 + 2
     - 8 + 1
   * - eco/eco_trim
     - 5 + 9
     - 4 + 9
     - 5 + 3
     - 8 + 1
   * - eco/eco_shift_1
     - 5 + 9
     - 4 + 9
     - 5 + 4
     - 8 + 1
   * - eco/eco_func_1 to eco_func_2
     - 5 + 9
     - 4 + 9
     - 5 + 5
     - 8 + 1
   * - eco/eco_antenna, eco/6_final
     - 5 + 9
     - 4 + 9
     - 5 + 6
     - 8 + 1

The diodes on the three worst nets come from global routing's antenna
repair (``5_1_grt.log``: ``[INFO GRT-0015] Inserted 127 diodes.``). There
they are placed next to the sink gates. On ``u_mbist/net19475`` three sit
next to one buffer and six next to another buffer and a gate. On
``sram_read_data[387]`` (``u_line_0/read_data[3]``) the count grows by one
in nearly every session that routes again. The detailed router's antenna
rounds add diodes in those sessions (``eco_shift_1.log``: ``Inserted 14
diodes``, ``eco_func_1.log``: ``Inserted 9 diodes``), and the antenna step
adds ``ANTENNA_WIRE_0``. Diodes are added and never removed, so this is
why the eco report's figure for that pin rises from 9 to 10 to 11.

What follows for the flow
-------------------------

The extra pins are not logic loads, so no net needs a fanout fix. The
counts the flow should act on are sign-off's, which stand at 5 and below
except for ``u_offset_gain/place19327/X`` at 8. The diodes do add about
1.1 fF each to the net, and both tools count that as capacitance. In
``flow/eco.tcl``, ``-max_fanout`` appears only in the ``summary`` printout.
The driver swaps use ``violations`` for capacitance and slew alone, so the
twelve listed pins cause no change in the eco stage. The cost is that a
real fanout violation would be lost among them. Such a check would have to
count each net's loads without the CORE ANTENNACELL pins, as sign-off does,
rather than read ``report_check_types -max_fanout``.

Not checked
-----------

Only the ``func`` report of sign-off's slow corner was read in full. The
other five fanout items were taken from ``report.json``. The shift mode was
not loaded in the scratch sessions, since fanout does not depend on the
mode. This record does not decide whether the repeated diodes on the SRAM
read-data nets are needed. Nine diodes on one net, in clusters of three and
six, look like the results of several repair iterations and not a single
one.
