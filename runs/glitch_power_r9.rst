Glitch power in the virus window of run signoff_r9 (release 1.1)
================================================================

The power check of run ``signoff_r9`` gave ``power_mw`` 163.26 at the
typical corner (1.20 V, 25 C) over the virus window of the workload run.
Its activity comes from a simulation of the netlist without cell delays,
in which every net settles once per clock, so glitch power is left out.
This run estimates the glitch share with a timed gate-level simulation of
the routed netlist of release 1.1. Every figure below is an estimate: it
rests on typical delays only, on the simulator's handling of the SDF
(see Limits) and on one workload seed.

Run
---

The command was::

   make glitch-power BUILD=/var/cache/mozarkite-run9 GLITCH_OUT=/var/cache/wd-glitch/run9

at 2 threads and ``nice -n 5``, on the build folder of ``signoff_r9``,
which was only read. ``scripts/glitch_power.sh`` takes these steps:

#. ``scripts/glitch_power.tcl`` (``STEP=views``) reads the final database
   (``eco/6_final.odb``), the kit's typical standard-cell and SRAM Liberty,
   ``constraints/func.sdc`` without its derates and sign-off's typical
   SPEF, and writes the netlist without fill, decap and antenna cells and
   its SDF (``write_sdf``). Instances and internal nets get plain names
   from their database ids, so that no escaped name passes through the
   SDF and VCD handling. ``scripts/glitch_sdf.py`` fits the SDF to Icarus
   Verilog (see Limits).
#. The bench is built with Verilator on the RTL, with
   ``tests/glitch/port_recorder.sv`` bound to the top, and runs
   ``+test=workload +seed=1``. The recorder writes every change at the
   input ports and the pixel-domain outputs at each falling edge of
   ``pix_clk``. The run printed the same window as sign-off's, 84,740.905
   to 97,845.425 ns (1,508 clocks).
#. ``tests/glitch/replay_tb.sv`` drives the netlist in Icarus Verilog 13
   from the recorded inputs from time zero, compares the pixel-domain
   outputs with the recorded ones in every clock of the window and dumps
   every net of the netlist over the window. Inputs other than the clocks
   follow their recorded time by 3.9 ns (the pixel input's budget),
   because the bench changes them on the clock edge, which in the timed
   netlist reaches the registers only after the clock tree's insertion
   delay. The same netlist and stimulus run twice. The zero-delay run
   ignores the cell models' specify blocks and gives flip-flop outputs
   10 ps, as ``scripts/four_state.sh`` and ``scripts/bist_netlist.sh`` do.
   The timed run annotates the SDF (``-gspecify -ginterconnect``,
   ``$sdf_annotate``) on the kit's cell models as they are.
#. ``scripts/glitch_power.tcl`` (``STEP=power``) reads each VCD with
   ``read_vcd -scope replay_tb/dut`` on the same database and parasitics
   and reports power by group and by unit.

The glitch share of a group is (timed - zero-delay) / timed.

Results
-------

.. list-table:: Power in the virus window, typical corner (estimate)
   :header-rows: 1

   * - Group
     - Zero-delay (mW)
     - Timed (mW)
     - Glitch (mW)
     - Glitch share
   * - Combinational
     - 22.63
     - 26.66
     - 4.03
     - 15.1%
   * - Sequential
     - 61.10
     - 63.34
     - 2.24
     - 3.5%
   * - Clock
     - 35.20
     - 35.20
     - 0.00
     - 0.0%
   * - Macro
     - 44.65
     - 44.34
     - -0.31
     - -0.7%
   * - Total
     - 163.58
     - 169.54
     - 5.95
     - 3.5%

Glitches add about 6 mW to the workload's 164 mW, 3.5% of the total and
15% of the combinational logic's power. The flip-flops' 2.2 mW is internal
power of their glitching data inputs. Their outputs switch no more often
than without delays (8.52 mW of switching power in both runs). The clock
tree does not glitch.

The macros' clock-pin power is conditioned in the SRAM Liberty on the
states of ``A_MEN``, ``A_WEN`` and ``A_REN``, which OpenSTA takes from
their duty cycles. Those pins toggle equally often in both runs, but in
the four macros looked at their duty cycles are up to 0.007 lower in the
timed run. The macro group's fall of 0.3 mW is taken as a side effect of
those duty cycles, not as glitch power.

.. list-table:: Units with the most glitch power (estimate)
   :header-rows: 1

   * - Unit
     - Zero-delay (mW)
     - Timed (mW)
     - Glitch (mW)
   * - ``u_motion_detect``
     - 11.16
     - 13.84
     - 2.68
   * - ``u_defect_interp``
     - 7.75
     - 8.96
     - 1.21
   * - ``u_lag_removal``
     - 18.81
     - 19.80
     - 0.99
   * - ``u_offset_gain``
     - 7.07
     - 7.76
     - 0.69
   * - ``u_state_store``
     - 14.55
     - 15.17
     - 0.62

The rest of the glitch power is 0.1 mW or less a unit.

Checks
------

Both simulations matched the recorded outputs in every clock of the
window::

   zero: REPLAY compared 1508 clocks, 0 mismatched, 0 with unknown bits
   timed: REPLAY compared 1508 clocks, 0 mismatched, 0 with unknown bits

The comparison was seen to fail in trial windows early in the first
frame, where the line stores still return unknown data: at 36.0 to 36.2 us
in both simulations alike (``REPLAY FAIL``, 23 clocks with unknown bits in
``pix_out_data`` and ``wb_data``), and at 40 to 42 us in a timed trial (230
clocks).

The zero-delay total, 163.58 mW, lies 0.2% above sign-off's 163.26 mW
for the same window. The difference was not traced. Two parts are taken
differently from sign-off, alike in both of this run's simulations: the
VCD reader does not take the macros' 768 data output pins (bus ports), so
their switching power (0.12 mW in sign-off's figures) is missing, and 51
buffers and inverters near the ``pix_clk`` and ``tck`` roots get their
clock's activity from the constraints rather than from the VCD.

The script fails where more than 2% of the cells' output pins take no
activity from the VCD. That check was added after the run above. It
passes on that run's power logs (819 of 59,785 pins) and failed on a power
step read with a wrong scope (59,785 of 59,785).

The first timed attempts stopped reading the SDF part-way, without
stopping the simulation::

   SDF ERROR: .../icarus.sdf:410839: Invalid/malformed IOPATH
   SDF ERROR: .../icarus.sdf: Too many errors: syntax error

The parser takes no bit-select in an IOPATH (``IOPATH A_CLK A_DOUT[0]``
of the first macro) and none in a timing check, and it gives up on the
rest of the file, so 31,693 of the 50,333 cells kept zero delays. Those
attempts were discarded. ``scripts/glitch_sdf.py`` now rewrites both
constructs (see Limits), and ``scripts/glitch_power.sh`` fails on any SDF
error or warning in the timed run's log (2,465 such lines in the log of an
earlier attempt). The run above read the whole SDF without either.

Run times
---------

Before the full run, a timed trial without interconnect delays ran from
time zero to 42 us. It read the SDF in about 4.5 minutes and simulated the
42 us in about 4.5 minutes more, from which the full run was projected at
under 1.5 hours, within the limit of 3 hours at 2 threads. The whole
window was therefore simulated, and no sample was needed.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Netlist and SDF
     - 28 s
   * - Bench build and workload run (Verilator)
     - 122 s
   * - Both simulations, in parallel
     - 1,822 s
   * - Power from both VCDs, in parallel
     - 129 s

The whole target took 35 minutes. Most of the timed simulation's time
went into reading the SDF (about 18 minutes, nearly all of it the 90,600
interconnects, each of which Icarus finds by a linear search of the top
scope). It then simulated the 97.8 us in about 12 minutes, of which the
window with its VCD took about 5. The zero-delay simulation took
4 minutes. The timed VCD is 0.93 GB and the zero-delay one 0.25 GB. An
earlier run of the same target, before the table by unit was added, gave
the same figures.

Limits
------

* Only the typical corner was simulated, with sign-off's typical SPEF and
  without derates, and one workload seed.
* Icarus skips conditional delays (``COND``), so each arc takes the
  unconditional delay that the SDF gives beside them. It also drops the
  kit models' edge-sensitive ``ifnone`` paths. Where a cell's conditional
  paths leave out an input state in which the output changes, that change
  then takes no delay, as a two-cell trial showed for
  ``sg13g2_a22oi_1`` (``A1`` with ``B1`` low). The netlist holds 996 of
  those cells, and other AOI and OAI cells may have such states, so some
  glitches there are moved or lost.
* Path delays filter pulses shorter than themselves (inertial delay), as
  a three-cell trial showed (a 100 ps pulse did not pass a buffer of
  300 ps). Glitches narrower than a cell's delay are
  therefore dropped where the real cell would pass part of them.
* 37,466 interconnects are left out of the SDF: those of zero delay and
  those to antenna cells and ports. Timing checks are left out, as Icarus
  does not model them, so no register goes unknown on a violation.
* Icarus stops reading an SDF at a bit-select in an IOPATH or a timing
  check. The macros' 64 read paths therefore become one path of
  ``A_DOUT`` with the slowest bit's delays (about 3.85 ns), and the macro
  model's timing branch is used, since only it holds the read path.
* Every input other than the clocks arrives 3.9 ns after its clock edge.
* Not done: a sampled window, other corners, other seeds, and glitch power
  in the IR-drop maps.
