Verification
============

Mozarkite-XIC is verified against a bit-exact reference model by a
self-checking top-level testbench on the RTL, by the checks of the
``signoff`` command, and by the project's own scripts for what the
command does not measure.

Reference model and vectors
---------------------------

``model/xic_model.py`` computes the pixel path frame by frame from the
formulas of the specification (*Pixel path*), with the record alignment
and write-back FIFO rules as two stream functions (``doc/model.rst``).
``python3 -m pytest -q tests`` runs its own tests, and all 60 passed in
run ``ci``. ``model/gen_cases.py`` writes the vectors in
``tests/cases/vectors`` from a fixed seed. ``params.hex`` gives full-width
lines of 1,536 pixels, 6 lines a frame, 3 frames, a line period of 1,872
clocks and ``LAG_TERMS`` = 2.

Testbench
---------

``tb/mozarkite_xic_tb.sv`` drives every port as the readout, the DRAM
controller, the ring and the TAP would, and checks every output pixel,
write-back field, DRAM write and register read against its own
arithmetic of the specification. It fails on an output, a field or a
write that no frame explains, and it checks in every run that
``pix_out_valid``, ``st_ready`` and ``wb_valid`` stay low during
``pix_rst_n``. At power-on ``test_mode`` stays high until the resets
are asserted, so that every reset net falls past the bypassed
synchronizers: the simulator clears a register on that edge, and one on
a closed clock gate would otherwise keep a random start value that
silicon clears by the reset's level. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and a
line of frames checked, identity pixels, misaligned frames and lost
fields. The runs are listed in ``design.json`` with their seeds.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Run (seed)
     - Covers
     - Review rows
     - Figures printed
   * - ``workload`` (1)
     - the virus workload, two frames of 1,536 x 4 pixels at a line period
       of 1,872 clocks, checkerboard pixels against records of the
       inverse pattern, every unit enabled, full update from the blend
       table
     -
     - ``FIGURE pixels_per_clock``, ``FIGURE latency_clocks``,
       ``FIGURE virus_start_ns``, ``FIGURE virus_end_ns``, state store
       lookahead, counts in the virus window
   * - ``vectors`` (1)
     - the model's vectors, every output pixel and the final DRAM
       contents
     -
     - output and DRAM mismatches
   * - ``writeback`` (2)
     - ``wb_ready`` low at random and in 16-clock bursts within the
       contract, then 48 clocks low in mid-line, then recovery on the
       next frame
     - R1, R2
     - stalled clocks, lost fields
   * - ``underflow`` (3)
     - no records for two line periods in mid-frame, later pixels on
       their own records, the flag cleared by a commit
     - R5
     - identity pixels
   * - ``commit`` (4)
     - register access rules and refused writes, 24 commits from 30
       clocks before to 10 clocks after a frame start with frames back
       to back
     - R3, S1
     - offset and loading frame of each commit
   * - ``ring_reset`` (5)
     - ``ring_rst_n`` at each ring cycle from 1 before to 46 after the
       commit's status byte, a packet in the first cycle after release
     - R4, S2
     - old or new active set at each offset
   * - ``pix_reset`` (6)
     - ``pix_rst_n`` in mid-line with a frame in the first cycle after
       it, during a load, and in blanking
     - S4
     -
   * - ``resets`` (7)
     - random start state, every register at reset, all resets together
       at 8 points of a commit handshake and 4 points of a BIST start
     -
     -
   * - ``frames`` (8)
     - four-row frames with distinct previous values on every row, a
       frame off the line grid, ``st_sof`` on a mid-frame record, a
       record left out of the second of four frames (1,536 x 4,
       P = 1,636), so that the third frame runs on identity records and
       the fourth aligns, ``st_sof`` on a last-row record with the next
       frame's ``st_sof`` record already stored
     - R9, R10, S3
     -
   * - ``bist`` (9)
     - IDCODE, BYPASS, an unused code, ``trst_n`` alone during an
       instruction shift, MBIST during a frame flush, traffic after it,
       ``pix_rst_n`` 1,000 clocks into a run, then frames and a whole
       run, and a run that must leave ``frame_early`` set
     -
     - clocks to BIST done, fail bits
   * - ``random`` (10)
     - random line length, frame height and period, records at 90%,
       ``wb_ready`` low at random, a commit in mid-stream
     -
     - line length, height, period
   * - ``timing`` (11)
     - 12 x 4 frames: the store empty after a frame and every record of
       the next accepted exactly 5 clocks before its pixel, the last two
       lines 30,000 and 131,071 clocks apart with flush lines at P and
       2P, the next frame at 3P + 100 and in the 2P slot
     -
     -

Rows R6, R7, R8 and R11 of the design review are covered by layout runs,
not by the bench. Run ``capture`` gives the placed ``A_DOUT`` slack for
R8, and runs ``synth_lag3`` and ``outline`` give the area for R11. The
clock check for R6 and the ``signoff`` timing of ``tdo`` for R7 have not
been run yet.

``make bench`` runs ``signoff run --only lock,design,bench``, which
compiles the bench and runs all twelve runs. Run ``ci`` records the bench
at commit 4fb3650 passing 16 of 16 items in 81 s, with
``bench_pixels_per_clock`` = 1 (limit at least 1) and
``bench_latency_clocks`` = 3,772 (limit 3,776).

Power-virus window
------------------

Power and IR drop are judged over a window of the ``workload`` run, not
over the whole run, which also holds configuration, pipeline fill and
drain. The window is the part of a line slot in which every unit and
both DRAM streams carry a beat in every clock: from the first output
pixel of the first frame's row 1 (2P + 28 clocks after its input) to
the last input pixel of row 3. Line blanking stops every stream, so no
longer span holds every condition at once. The bench prints the
window's edges as ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``,
and the ``[power]`` table of ``signoff/mozarkite_xic.toml`` names them as
``from_ns`` and ``to_ns``.

Every macro's highest functional rate is one read and one write in three
clocks. A state bank is read for every third pixel and written with
every third record, and the line and motion stores read and write one
word of three pixels. Each macro reaches that rate when its unit takes a
beat in every clock: the state store through the record and pixel
streams, the line store through stage 3 (the lag field) and the motion
store through stage 4 (the output pixel, a fixed latency later). The
bench cannot count macro accesses, because ``signoff`` fails a bench that
reaches inside the design, so it counts the port beats that drive them.
In each clock of the window it counts:

.. list-table::
   :header-rows: 1

   * - Condition
     - Counted in a clock when
   * - checkerboard pixels
     - ``pix_in_valid`` is high and ``pix_in_data`` is the checkerboard
       value of its position (0xFFFF or 0x0000), the inverse of the
       previous clock's
   * - records of the inverse pattern
     - a record moves, its offset, lag states and previous filtered value
       are the inverse of its pixel, and every bit of ``st_data`` differs
       from the previous clock's
   * - write-back stream saturated
     - a beat moves with both ``wb_keep`` bits set
   * - full update
     - ``pix_out_valid`` is high and the pixel equals the defect unit's
       output for it, which the bench computes with the filter off

The records of the ``workload`` run come from a fixed pattern in every
frame, and its write-back still lands in the DRAM model and is checked
there. The run fails when any count is below the window's length in
clocks. It was seen to fail with one blend table entry at 250 (0 full
updates), with ``wb_ready`` low at random (1,492 of 1,508 beats) and with
records read back from the DRAM model (0 records of the pattern).

In the ``workload`` run (seed 1, ``signoff run --only lock,design,bench``)
the window is 1,508 clocks, cycles 9,752 to 11,259, from 84,740.905 ns to
97,845.425 ns. Every count is 1,508.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Where
     - Cases
   * - ``pix_rst_n`` alone
     - ``pix_reset``, ``bist``
     - 4 cycles in mid-line, 4 to 9 cycles during a load, 6 cycles in
       blanking, pixels in the first cycle after release, 4 cycles
       during a BIST run
   * - ``ring_rst_n`` alone
     - ``ring_reset``
     - 4 cycles at 48 positions around a commit, a packet in the first
       cycle after release
   * - ``trst_n`` alone
     - ``bist``, BIST check bench
     - 4 cycles during an instruction shift; 4 cycles, then IDCODE and
       the IR capture value from the first ``tck`` edges
   * - all three
     - ``resets``
     - 4 cycles each from a random start state, at 12 points of the
       commit and BIST start crossings
   * - all three, then each alone
     - four-state script
     - 4 cycles each from an unknown start state (Icarus)

Every run also starts with all three resets at their minimum length.

Sign-off checks
---------------

``signoff`` checks the bench on RTL and netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in both modes at both
corners, electrical limits, placement and routing, the power grid, IR
drop, DRC and LVS. The RTL checks are recorded in
``runs/verification.rst`` and each full run on the routed block in a
record of its own, listed in ``runs/runs.rst``. Every failing item
stands in ``tb/pending`` with its figure, the one list of open items.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Script and target
     - Checks
     - Bad input and outcome
   * - ``scripts/four_state.sh``, ``make four-state``
     - Icarus run of the RTL (or a netlist with ``NETLIST``) with random
       record, ring and TAP inputs and the pixel input idle, no unknown
       on any valid, marker, ready, keep or ``tdo`` output after each
       reset
     - ``tests/cases/four_state/pixel_output.sv`` (``--module``), whose
       markers have no reset: 6,364 unknown samples, starting with
       ``pix_out_sof``.
   * - ``scripts/scan_shift.py``, ``make scan-shift``
     - traces the eight chains through buffers, inverters and
       ``test_mode`` gates, every scan flip-flop in one chain, none
       without scan, lengths within one, then shifts a pattern through
       each chain in Icarus
     - ``tests/cases/scan/break_chain.py`` with ``SCD`` re-tied (the
       trace breaks) and with ``SCE`` tied low (the shift loses the
       pattern), on the netlist of run ``place_first``: the trace stops after
       1,010 flip-flops, and the shift
       loses the pattern on chain 3.
   * - ``scripts/bist_netlist.sh``, ``make bist-netlist``,
       ``make bist-rtl``
     - after each of two 4-cycle ``trst_n`` pulses the TAP enters
       Run-Test/Idle on the second ``tck`` edge (``tms`` high on the
       first) and must shift out IDCODE 0x14D58001, then the capture
       value 0101 while loading MBIST; the MBIST register must read 0
       at the start. MBIST started from the TAP with the kit's SRAM
       model must pass, and with ``tests/models/sram_stuck_bit.v`` in
       ``u_line_1`` must fail with exactly that macro's bit (0x080)
     - the stuck-bit run, which every call makes. Results are in
       ``runs/verification.rst``
   * - ``scripts/clock_tree.tcl``, ``make clock-check``
     - insertion at most 3.0 ns and skew at most 0.6 ns for every clock,
       mode and corner, macro clock offset from the mean flip-flop
       arrival
     - ``tests/cases/clock_tree/delay_sink.tcl``, four delay cells in
       front of one clock pin, on a small test design of the script's
       own, gave 2.297 ns of skew and failed.
   * - ``scripts/check_floorplan.py``, ``make check-floorplan``
     - utilization, outline, macro rows, gaps and orientation, keep-outs,
       pin sides, layers, no TopMetal2, landing pads and feed points,
       scan chains
     - a placed copy with a flipped macro, a cell in a keep-out and old
       feed points gave five findings (run ``outline``). Clean in run
       ``ci``.
   * - ``flow/ci_checks.tcl``, ``make ci-flow``
     - constraints matching nothing, unconstrained endpoints, illegal
       macros, unconnected supplies
     - 42 unconstrained endpoints and unsupplied buffers (run
       ``place_first``), a constraint file naming a missing port and pin
       (run ``ci_flow``)

The clock check also fails on a macro clock pin more than 0.2 ns ahead
of the mean flip-flop arrival.

Not verified yet
----------------

Resets together are tested at 12 chosen points of the clock crossings,
not at every cycle of each crossing, and ``pix_rst_n`` alone is not swept
over the cycles of a commit handshake.

Of the sticky ``STATUS`` flags only ``frame_early`` is held set across
a BIST run (run ``bist``), so that a run leaves the other four as they
were is read from the RTL only. The BIST check bench releases
``trst_n`` half a ``tck`` period before an edge, never within the
recovery window, so the safety of the TAP's direct release with ``tms``
high rests on the argument in ``rtl/tap_ctrl.sv``.
