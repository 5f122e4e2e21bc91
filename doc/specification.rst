Mozarkite-XIC specification
===========================

Mozarkite-XIC corrects the raw image of a flat-panel X-ray detector read
out binned at 1536 x 1536. Pixels enter at one per pixel clock, pass
offset and gain correction, lag removal, defect interpolation and a
motion-adaptive recursive temporal filter, and leave at the same rate
two line periods and 28 clocks later. Each pixel's calibration and
history arrive from DRAM as a 128-bit state record, and the updated lag
states and filtered pixels return on an 80-bit write-back stream. The
block is one flat level, ``mozarkite_xic``, in IHP SG13G2 with twelve
``RM_IHPSG13_1P_512x64_c2_bm_bist`` single-port macros.

Ports, registers and transfers are specified in ``interface.rst``. The
bit-exact reference model is ``model/xic_model.py``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``pix_clk``
     - 8.69 ns
     - pixel path, state store, write-back, BIST, pixel side of configuration
   * - ``ring_clk``
     - 50 ns
     - register ring node and shadow registers
   * - ``tck``
     - 40 ns
     - TAP controller; every flip-flop and macro in scan shift

The pixel period follows from 1,872 clocks a line, 1,536 lines and
40 frames/s, which need 115.016 MHz. The three clocks are asynchronous
to each other. In scan shift (``test_mode`` = 1) clock multiplexers at
the roots of the ``pix_clk`` and ``ring_clk`` trees select ``tck``.

Each domain has one active-low reset with asynchronous assertion.
``pix_rst_n`` and ``ring_rst_n`` are released through a two-flop
synchronizer of their own domain, and ``trst_n`` releases the TAP
directly, as IEEE 1149.1 intends (see *Test*).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves as it was
   * - ``pix_rst_n``
     - 4 ``pix_clk`` cycles
     - pixel pipeline, state store pointers, write-back FIFO, status
       flags, active settings (to their reset values), configuration
       load sequencer, BIST controller
     - macro contents, every ``ring_clk`` and ``tck`` register
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ring forwarding pipeline, packet parser, commit request
     - shadow registers (cleared later, see below), every ``pix_clk``
       and ``tck`` register
   * - ``trst_n``
     - 4 ``tck`` cycles
     - TAP controller, instruction register, BIST start pulse
     - every ``pix_clk`` and ``ring_clk`` register

The minimum lengths hold with every clock running. No port accepts a
transfer while the logic behind it is in reset or while its reset
synchronizer has not released: ``st_ready``, ``wb_valid``,
``pix_out_valid`` and ``ring_out_valid`` are low, and pixels and ring
bytes presented then are ignored.

After ``pix_rst_n`` the block waits for alignment (see *Record
alignment*). After ``ring_rst_n`` the node first waits 4 ``ring_clk``
cycles so that its synchronizers show the pixel side, then waits until
the synchronized load-busy level is low, clears the shadow registers to
their reset values in one cycle, and only then executes packets. It
executes no packet whose header enters before the clear. Such a read
passes unchanged, and such a write or commit gets the error bit. A copy
of the shadow set that was in progress when the ring was reset
therefore completes with the old values in every unit.

Numeric formats
---------------

All pixel values are 16-bit unsigned integers. Fractions are unsigned
fixed point. ``>>`` is an arithmetic right shift (floor), and
``clamp(v)`` limits ``v`` to 0 to 65,535.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - raw pixel, offset, lag state, filtered pixel
     - 16
     - unsigned integer
   * - gain
     - 16
     - unsigned, 2 integer bits (Q2.14), 1.0 = 0x4000
   * - lag weight ``w[n]``, lag decay ``a[n]``
     - 16
     - unsigned fraction (Q0.16)
   * - lag normalisation ``norm``
     - 16
     - Q2.14
   * - blend factor ``k``
     - 9
     - 0 to 256, 256 = full update
   * - motion shift
     - 4
     - 0 to 15

Pixel path
----------

Every unit accepts one beat per clock with a fixed latency and never
stalls. The units are listed in pipeline order with their latency,
which the bench measures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Latency (clocks)
   * - 1
     - input register and record read
     - 1
   * - 2
     - offset and gain
     - 4
   * - 3
     - lag removal
     - 9
   * - 4
     - defect interpolation
     - P + 5
   * - 5
     - motion detection
     - P + 5
   * - 6
     - blend
     - 3
   * - 7
     - output register
     - 1

P is the line period in clocks (1,872 in operation). The total is
2P + 28 clocks, 3,772 at P = 1,872, within the limit of 2P + 32.

**Offset and gain.** With ``raw`` the input pixel and ``offset``,
``gain`` from its record::

    d = max(raw - offset, 0)
    y = clamp((d * gain + 8192) >> 14)

With ``og_enable`` low, ``y = raw``.

**Lag removal.** With ``LAG_TERMS`` terms (2 to 4, built with 2, see *Size*), lag
states ``S[n]`` from the record, and ``w[n]``, ``a[n]``, ``norm`` from the
active settings::

    p[n] = (w[n] * S[n] + 32768) >> 16           for n < LAG_TERMS
    L    = p[0] + ... + p[LAG_TERMS-1]
    x    = clamp((max(y - L, 0) * norm + 8192) >> 14)
    S'[n] = x + ((a[n] * (S[n] - x) + 32768) >> 16)   for n < LAG_TERMS
    S'[n] = S[n]                                 for n >= LAG_TERMS

``S[n] - x`` is signed. ``S'[n]`` always lies between ``x`` and
``S[n]``. With ``lag_enable`` low, ``x = y`` and ``S'[n] = S[n]`` for
every term. ``S'`` leaves on the write-back stream.

**Defect interpolation.** The unit works on a 3 x 3 window of ``x``
values and their 5-bit defect codes, centred on pixel (r, c). Positions
outside the frame take the value and code of the nearest pixel inside
it (replication on all four sides). A code of 0 marks a good pixel. If
``defect_enable`` is high and the centre's code is not 0, bits 1:0 of
the centre's code select the neighbour set:

.. list-table::
   :header-rows: 1

   * - code[1:0]
     - Neighbours
   * - 0
     - all eight
   * - 1
     - west and east
   * - 2
     - north and south
   * - 3
     - the four diagonal ones

Code bits 4:2 mark the defect class in the chip's defect map and are
used here only in the good-pixel test. With ``n`` the number of good
neighbours in the set and ``s`` the sum of their values::

    R = [65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192]   for n = 1..8
    v = clamp((s * R[n-1] + 32768) >> 16)       if n > 0
    v = x(r, c)                                 if n = 0

Otherwise ``v = x(r, c)``.

**Motion detection and blend.** ``cur`` is the defect unit's output and
``prev`` the previous filtered value from the pixel's own record, both
on a 3 x 3 window with the same replication::

    sad = sum over the window of |cur - prev|
    m   = min(sad >> motion_shift, 31)
    k   = blend_table[m]
    out = clamp(prev(r,c) + ((k * (cur(r,c) - prev(r,c)) + 128) >> 8))

With ``filter_enable`` low, ``out = cur(r, c)``. ``out`` is the
corrected pixel on ``pix_out_data`` and the filtered pixel on the
write-back stream. Table entries above 256 are stored as written, and
the clamp then bounds the result.

Line slots and frame flush
--------------------------

Input lines are contiguous: ``pix_in_valid`` is high from the beat with
``pix_in_sol`` to the beat with ``pix_in_eol``. A line holds a multiple
of 3 pixels from 12 to 1,536, every line of a frame has the same
length, a frame has at least 4 lines, and ``pix_in_valid`` is low for
at least 64 clocks between a line's last pixel and the next line's
first. Consecutive lines of a frame start at most 131,071 clocks
apart, the range of the input stage's 17-bit period count. Input that breaks these rules gives
output that is not specified until the next frame that keeps them and
starts at least three line periods after the last line.

The defect and motion units each hold one line. A unit emits row r
while row r + 1 enters, so the last two rows of a frame are emitted
during the next two line periods. Each of these periods is a line
slot. When no new frame's line enters a slot, the input stage
generates a flush line: a run of beats of the last line's length,
marked as flush, starting exactly P clocks after the previous line
began, where P is the interval between the first pixels of the frame's
last two lines. A flush beat carries no pixel, consumes no record and
causes no output or write-back beat.

A new frame may start in one of those slots, exactly P or 2P clocks
after the previous frame's last line began, and then takes the slot's
place. Such a frame must have the previous frame's line length. It
may also start 3P clocks or more after that line began. A frame that
starts at any other time is dropped: status flag
``frame_early`` is set, each of its pixels consumes its record as
usual, and none reaches the output or the write-back stream. The
previous frame's flush continues on its own timing. A dropped or
ignored frame does not count as a previous frame, so the slots and P
always come from the last processed frame.

Record alignment
----------------

The state store reads the record of each processed pixel in order. A
record accepted on ``st_data`` in clock a serves a pixel that is on the
pixel ports in clock a + 5 or later, because it passes the staging
register, a bank and the bank's output register first. A pixel in
clock a + 4 or earlier never takes it. With no record waiting
when a pixel enters (underflow), the pixel is
processed with the identity record (offset 0, gain 0x4000, lag states 0,
previous filtered 0, defect code 0), its write-back beats are still
sent, flag ``underflow`` is set, and a skip count rises by one. While
the skip count is not zero each arriving record is discarded and the
count falls by one.

A record taken by a frame's first pixel must carry ``st_sof``, and a
record taken by any other pixel must not. On a mismatch flag
``st_misaligned`` is set and the store realigns: the pixel and the rest
of its frame use identity records, the stored records and the skip
count are cleared, arriving records are discarded up to the next one
with ``st_sof``, and that record is held for the next frame's first
pixel. A record accepted in the clock in which the pixel is on the
pixel ports counts as arriving, and every earlier one as stored. The
cleared and discarded records still count against the store's room
until pixels have passed for them, so ``st_ready`` keeps the
controller's lead as in aligned operation. A
later frame whose first pixel does not find the held record also runs
on identity records, without ``underflow``, and the store aligns at the
first frame whose first pixel finds it. Like every processed pixel, the
pixels on identity records still send their write-back beats.

After ``pix_rst_n``, and after a memory BIST run, the block is
unaligned: it discards arriving records up to the next one with
``st_sof`` and holds it, and it ignores pixels and sends no write-back
beat until a beat with ``pix_in_sof`` finds that record waiting. A
frame whose first pixel does not find it is ignored whole.

Write-back stream
-----------------

A beat carries the lag states ``S'`` of one pixel in ``wb_data[63:0]``
(``wb_keep[0]``) and the filtered pixel of an older pixel in
``wb_data[79:64]`` (``wb_keep[1]``). The lag field leaves the lag unit
and the filtered field the blend unit, so the two fields run two line
periods apart in pixel order. Fields that become ready in the same
clock share one entry of a 16-entry FIFO. ``wb_sof[0]`` marks a frame's
first lag field and ``wb_sof[1]`` its first filtered field.

The controller may hold ``wb_ready`` low for at most 16 clocks in total
in any P consecutive clocks, and the FIFO then never overflows. When
an entry finds the FIFO full, each field in it is lost, flag
``wb_overflow_lag`` or ``wb_overflow_filt`` is set, and that field is
suppressed up to its next field with a ``wb_sof`` bit, so that no later
write lands at a wrong address.

Configuration
-------------

Registers are written over the ring into a shadow set in the
``ring_clk`` domain. A commit packet raises a request level that crosses
to ``pix_clk`` through a two-flop synchronizer. The input stage samples
the synchronized request once, at the first pixel of each processed
frame. If it is high and the load sequencer is idle (load-busy low),
that pixel's
frame-start marker carries a load bit, and the load-busy level rises.
Each unit loads its own fields from the shadow set when the marker with
the load bit reaches the point where that unit produces the frame's
first output, so that the last two rows of the previous frame keep the
old settings and every unit changes on the same frame. The blend unit
loads last, three clocks before the frame's first ``pix_out_valid``
beat, and the acknowledge level rises one clock later. The ring node
then lowers the request, the pixel side lowers the acknowledge and the
load-busy level together, and the ring node sees the acknowledge fall
and accepts packets again. The shadow set cannot change while the
request, the acknowledge or the load-busy level is high, so the copy
never reads changing values. The same load clears the sticky status
flags.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macros
     - Use
     - Word
   * - ``u_state_lo_0..2``, ``u_state_hi_0..2``
     - one line of prefetched records, record c in bank c mod 3 at
       word c / 3
     - record bits 63:0 (lo) and 127:64 (hi)
   * - ``u_line_0``, ``u_line_1``
     - two lines of lag-corrected pixels with defect codes
     - three pixels of 21 bits (value 15:0, code 20:16), pixel 3w+i at
       bits 21i+20:21i
   * - ``u_motion_0..3``
     - motion window: for 3 columns, current values of 2 rows and
       previous filtered values of 3 rows
     - 256 bits across the four macros

Every macro has ``A_DLY`` tied to 1, full-word writes, ``A_BIST_CLK`` on
the ``A_CLK`` net and ``A_DOUT`` captured directly by a flip-flop. Each
store is accessed at most once a clock and its port serves one pixel a
clock.

Test
----

Full scan in eight chains balanced to within one flip-flop, inserted
after synthesis. ``scan_in`` and ``scan_out`` are ports of the RTL,
gated by ``test_mode``, and ``scan_out`` is 0 while ``test_mode`` is 0.
Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper,
opened by ``test_mode``.

The TAP follows IEEE 1149.1 on ``tck`` with a 4-bit instruction
register (capture value 0101), BYPASS (1111 and every unused code),
IDCODE (0001, value 0x14D58001, selected after Test-Logic-Reset) and
MBIST (1000). The MBIST data register has 13 bits: Capture-DR loads
``{fail[11:0], done}``, and Update-DR with bit 0 set starts a run. The
TAP follows ``tms`` from the first rising edge of ``tck`` after
``trst_n`` rises, and ``tms`` must be high at that edge, as the standard
recommends.

The BIST controller runs March C- on all twelve macros in parallel
through their ``A_BIST_*`` ports at ``pix_clk``: w0 up; r0 w1 up;
r1 w0 up; r0 w1 down; r1 w0 down; r0 down, with all-zero and all-one
words. It keeps one idle cycle of the memory enables on each side of
every change of ``A_BIST_EN``, also when ``pix_rst_n`` ends a run. The
reset clears the enables at once and ``A_BIST_EN`` after the second or
third rising edge of ``pix_clk``. A run starts once no configuration load
is in progress. It clears the pixel pipeline and halts it, with
``st_ready`` low, no output and no write-back, drops the write-back
FIFO and the beat on the write-back port, and leaves the block
unaligned when done. ``done`` rises at the end and ``fail[i]`` is set
for each macro that read a wrong word.

With no load in progress, ``st_ready`` and ``wb_valid`` fall on the
eighth or ninth rising edge of ``pix_clk`` after the rising edge of
``tck`` that leaves Update-DR, and ``pix_out_valid`` of a line in
progress falls six clocks after them. A run that finds no load in
progress holds the pixel path for exactly 5,126 ``pix_clk`` cycles,
counted from the first clock in which a line's output stops to the
clock in which ``st_ready`` rises again.

Size
----

The first synthesis of the whole block with three lag terms gave 48,093
cells, 3,073 of them buffers that ABC inserts and the flow removes, for
0.78 mm2 of standard cells. Each lag term costs about 3,400 cells (unit
synthesis of ``lag_removal`` with 2, 3 and 4 terms gave 9,116, 12,532 and
15,826 cells). The plan asks for the term count within 2 to 4 that comes
nearest 31,000 instances, so the block is built with ``LAG_TERMS`` = 2.
Every count is above the plan's figure, and the difference is listed in
the README.
