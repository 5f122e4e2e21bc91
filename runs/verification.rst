Verification runs on the RTL
============================

These runs were made on the RTL at commit 4fb3650 (bench and sign-off
checks) and fc48c4b (own checks), with the command lines given. Logs
stay in the build folder and are not committed.

Bench, mutants and coverage
---------------------------

``signoff run signoff/mozarkite_xic.toml --only lock,design,bench``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 75 s
    figures: bench_pixels_per_clock=1 bench_latency_clocks=3772

``--only mutants`` passed its bars in 154 s. 28 mutants were set aside
by the command's rule (idle RAM pins, unused reads, word order or scan
mode) and redrawn. Six survived and each needs a better test::

    survivor 12 (all): rtl/tap_ctrl.sv:71: u_tap_ctrl.tms stuck at 0 in 'tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE'
    survivor 18 (all): rtl/mozarkite_xic.sv:591: bit 0 of '~{12{halt}}' stuck at 1 in 'mem_enable & ~{12{halt}}'
    survivor 92 (control): rtl/pixel_input.sv:88: 'pix_in_sof & start_process' inverted
    survivor 101 (control): rtl/mozarkite_xic.sv:171: u_config_pixel.cfg_idle stuck at 1 in 'cfg_idle & ~bist_load_block'
    survivor 102 (control): rtl/mbist.sv:144: the case match for 'if (cfg_idle) begin' stuck at 0
    survivor 106 (control): rtl/pixel_input.sv:160: u_pixel_input.flush_start stuck at 0

``--only coverage`` passed in 90 s: the runs together reach 90% of the
RTL's lines and branches.

The vectors run first failed on frames 1 and 2 (476 of 864 pixels). The
vectors then had lines of 48 pixels, and the store, which reads up to
1,536 records ahead, took every record of the later frames before the
first frame's write-back. The case now uses full-width lines, where the
one-line lookahead keeps the order, and the interface states the limit
for narrower lines.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Command
     - Input
     - Result
   * - ``make four-state``
     - RTL
     - PASS, no unknown control output in 1,591 pix_clk, 271 ring_clk
       and 343 tck samples
   * - ``make bist-rtl``
     - RTL, kit SRAM model, then ``u_line_1`` with a stuck bit
     - PASS, done after 46.2 us with fail 000; the stuck bit gave
       fail 080, exactly its own macro

Survivors after the better tests
--------------------------------

The bench then gained a TMS-only TAP reset, a frame ignored while the
block waits for alignment, BIST started in mid-line and during a load,
the exact halt length of a BIST run, and its own SRAM model that checks
the datasheet's idle cycles around ``A_BIST_EN``
(``tests/models/sram_512x64_checked.v``). ``signoff run --only
lock,design,bench,mutants,coverage`` at commit bc19814 passed every
check, with 29 of 30 mutants caught overall and 17 of 20 in control
logic. Three survive, and for each no port behaviour that the
specification defines was found to change:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - 19, ``~{12{halt}}`` bit 0 stuck at 1
     - The unit already drops its enable when the halt starts, so the
       mutant adds at most one access in the halt's first clock, eight
       clocks before ``A_BIST_EN`` rises. A read is discarded with the
       store and a write is overwritten by the first March element.
   * - 101, load bit ignores load-busy
     - Load-busy lasts about 2P + 27 clocks plus the acknowledge round
       trip, and the next processed frame starts at least 4P later, so
       busy is always low at a frame start with the specified clocks.
   * - 106, flush counter condition
     - Only the two slot matches after a frame's last line decrement
       the counter, and the counter is non-zero at both with or without
       the mutant; every event that could make a third match clears it.

RTL freeze
----------

At the freeze commit 765b246 (register arrays packed) ``signoff run
--only lock,design,bench,coverage,mutants`` passed every check again.
The packing moved the draw, and one new mutant survives next to 19, 101
and 106: 33, ``u_lag_removal.normalised_low_5[2]`` inverted. The mutant
is equivalent, so no test can catch it. The other two addends of the
normalised sum are zero in bits 7:0, so those bits of the low partial
product never carry, and the corrected value reads only bits 31:14 of
the sum. This was checked three ways outside the repository: every
residual against every ``LAG_NORM`` value (4.29e9 pairs) in Python gave
no difference with bit 2 inverted (and 78,018 with bit 8 inverted), a
Yosys SAT miter of the normalise-and-saturate logic proved bit 2 equal,
and the bench with a hand-made copy of the mutant passed all eleven runs
while a copy with bit 13 inverted failed ten of them. The command's own
equivalence proof marked 33 equivalent in one run and drew a
replacement, and left it a survivor in two runs on a loaded machine,
where its proof log ends without a verdict.

Own checks on the routed netlist
--------------------------------

On the netlist that ``make views`` wrote from the routed database of
``route_first`` (``build/route/views/verilog/mozarkite_xic.v``; the
flow's own ``6_final.v`` predates a rename of 31 clock nets in the
database and does not compile):

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make four-state NETLIST=...``
     - PASS, no unknown control output in 1,591 pix_clk, 271 ring_clk
       and 343 tck samples
   * - ``make scan-shift NETLIST=...``
     - PASS, 8 chains of 1,015 flip-flops, 8,120 in all, the pattern at
       every ``scan_out`` after exactly its chain's length. The tracer
       first stopped at ``scan_in[0]``, because repair had buffered
       ``test_mode`` ahead of the chain gates; it now follows those
       buffers.
   * - ``make bist-netlist NETLIST=...``
     - FAIL, the TAP's instruction register captured 0000 instead of
       0101 in Icarus with the kit's cell models. Not diagnosed. The
       same script passes on the RTL, and the command's ``gatesim``
       passes every bench run, the ``bist`` run included, on this
       netlist.
   * - ``make clock-check ODB=.../6_final.odb``
     - PASS, worst insertion 2.892 ns (``tck``, ``shift``, slow), worst
       skew 0.509 ns (``tck``, ``shift``, fast), macro clocks 0.019 to
       0.167 ns early; wire parasitics estimated from the database,
       since the script does not yet read the sign-off SPEF names

Own checks on the layout of the frozen RTL
------------------------------------------

On the layout of ``route_second`` after ``make eco`` (flow variant eco,
``build/r2``), with the sign-off run's parasitics for the clock check:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make four-state NETLIST=.../eco/6_final.v``
     - PASS, no unknown control output in 1,591 pix_clk, 271 ring_clk
       and 343 tck samples
   * - ``make scan-shift``
     - PASS, 8 chains of 1,015 flip-flops, 8,120 in all
   * - ``make bist-netlist``
     - PASS, done after 46.2 us with fail 000; the stuck-bit model of
       ``u_line_1`` gave fail 080, exactly its own bit. The miss on
       ``route_first`` was the script's bench: it moved to Run-Test/Idle
       while the TAP's reset synchronizer still held the TAP in
       Test-Logic-Reset, which the RTL hid by starting the synchronizer
       unknown. The bench now runs tck during the resets and holds tms
       high for five clocks after them.
   * - ``make clock-check SPEF=.../parasitics/CORNER.spef``
     - FAIL, skew 0.824 ns for ``tck`` in ``shift`` at the slow corner
       against 0.6 ns; insertion 2.894 ns worst (limit 3.0 ns),
       ``pix_clk`` skew 0.338 ns, macro clocks 0.106 ns early to
       0.094 ns late. The TAP's registers arrive 0.64 ns after the
       mean, because their delay chain was sized on placement
       parasitics. Listed in ``signoff/pending``.

