RTL repairs: record alignment, record lead, line period, BIST enable, TAP reset
===============================================================================

Five faults of the RTL frozen at 765b246 were found by simulation at the
block's ports and repaired in commits cb1d946 (record store), 56e422b
(line period), 884965f (``A_BIST_EN`` and the TAP), 6b2f596 and f0a9420
(record store, after the first layout trial and the new tests). The
repaired RTL is frozen at f0a9420. The tests came from the specification
in separate commits (2e508e5, 28ee251, b4d63aa) and were run on the
pre-repair RTL (a copy of 0de3fbc) and on the repaired one.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Fault
     - Test
     - Pre-repair RTL
     - Repaired RTL
   * - A first pixel without the ``st_sof`` record ended realignment
     - bench ``frames``: record 3,000 of the second of four 1,536 x 4
       frames left out (P = 1,636); ``st_sof`` on a last-row record
     - ``frame 7 output pixel 1536 (row 1 col 0): expected 0abe seen
       0fd6``
     - pass
   * - A record accepted five clocks ahead was not taken
     - bench ``timing``: 12 x 4 frames, every record exactly 5 clocks
       before its pixel
     - ``frame 1 output pixel 0: expected 0365 seen 112e`` (identity
       record, ``underflow``)
     - pass
   * - Line periods from 21,846 clocks wedged the frame logic
     - bench ``timing``: last two lines 30,000 and 131,071 clocks apart,
       next frame at 3P + 100 and in the 2P slot
     - no output, ``frame_early`` set; at 131,071 clocks 36 of 48
       outputs
     - pass
   * - ``pix_rst_n`` dropped ``A_BIST_EN`` with the enables
     - bench ``bist``: ``pix_rst_n`` for 4 cycles 1,000 clocks into a
       run; checked macro model
     - ``u_state_lo_0: memory enabled in the clock before A_BIST_EN
       changed to 0`` (``resets`` fails the same way)
     - pass
   * - The TAP ignored two ``tck`` edges after ``trst_n``
     - BIST check bench: Run-Test/Idle on the second edge, IDCODE, then
       the IR capture value
     - ``IDCODE read 00000000``, ``IR captured 0000``
     - pass, done after 46.2 us, stuck bit of ``u_line_1`` gives 080

The macro model held only clocked changes of ``A_BIST_EN`` to the
datasheet's rule. It now holds every change, and exempts only the
power-up level before the first ``A_CLK`` edge.

Found on the way
----------------

The first layout trial of cb1d946 to 884965f (stopped after the tree
stage) had 610 endpoints, every lookahead bit, up to 0.759 ns short of
setup before repair, because the lookahead write enables hung off the
path from the registers behind ``A_DOUT`` through the head and the
mismatch check. The words are now written on landing whatever the clear
(6b2f596), and the second trial's tree stage started at -0.026 ns on one
endpoint.

The new ``frames`` case also failed the interface's read-after-write
margin: after the realignment the store discarded the rest of the frame
at one record a clock and took the next frame's first line while the
frame on identity records was still running, so row 0 of the aligned
frame was read 1,175 to 1,211 clocks after the previous frame's
write-back of it, against (H - 3)P - 64 = 1,572 clocks. Cleared and
discarded records now count against the store's room until pixels have
passed for them (f0a9420), and the run passes.

With ``+verilator+rand+reset+2`` the ``resets`` run failed its first
frame (``expected 4fb9 seen 0000``) on the RTL as Yosys reads it, which
stopped the mutants check with no mutant on, and with Verilator seeds 7,
8 and 12 on the RTL, before and after the repairs alike. A reset
synchronizer's output could start at 0 and never fall, and the
simulator, which applies an asynchronous reset on its edge, left
``lag_enable`` of the lag unit behind its closed clock gate at 1. The
bench now starts with ``test_mode`` high, so the resets fall through the
bypassed synchronizers (b4d63aa). The ``resets`` run then passed with
seeds 1 to 16 on both forms of the RTL, and the other runs with seeds 1
to 3.

Sign-off's RTL checks
---------------------

``signoff run signoff/mozarkite_xic.toml --only
lock,design,bench,coverage,mutants -j 3`` at b4d63aa::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 371 s
    PASS  coverage     3 of 3 items passed, 578 s
    PASS  mutants      2 of 2 items passed, 760 s
            note: survivor 19 (all): rtl/mozarkite_xic.sv:591: bit 0 of '~{12{halt}}' stuck at 1 in 'mem_enable & ~{12{halt}}'
            note: survivor 102 (control): rtl/mozarkite_xic.sv:171: u_config_pixel.cfg_idle stuck at 1 in 'cfg_idle & ~bist_load_block'
            note: survivor 106 (control): rtl/pixel_input.sv:162: u_pixel_input.flush_start stuck at 0 as the condition of 'flush_left <= flush_left - 2'd1;'
    figures: bench_virus_start_ns=84741 bench_virus_end_ns=97845 bench_pixels_per_clock=1 bench_latency_clocks=3772

The three survivors are those of ``runs/verification.rst`` (19, 101 and
106 there), with the reasons given there why no port shows them. The
twelve runs take 5.2 s of simulation together. The crossings check on
the placed database of the second layout trial, of 6b2f596 (``-D build``
pointed at a folder whose ``6_final.odb`` was that trial's
``3_place.odb``), passed 12 of 12 items, the new entry for ``trst_n``
into the TAP registers among them.
