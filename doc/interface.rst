Mozarkite-XIC interface
=======================

Ports
-----

Every output comes straight from a flip-flop, and no combinational path
runs from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``pix_clk``, ``pix_rst_n``
     - in
     - 1
     - 
     - west
     - pixel clock, pixel-domain reset (active low)
   * - ``pix_in_valid``
     - in
     - 1
     - ``pix_clk``
     - west
     - a pixel is on ``pix_in_data``
   * - ``pix_in_data``
     - in
     - 16
     - ``pix_clk``
     - west
     - raw pixel
   * - ``pix_in_sof``, ``pix_in_sol``, ``pix_in_eol``, ``pix_in_eof``
     - in
     - 1 each
     - ``pix_clk``
     - west
     - first pixel of frame, first and last of line, last of frame
   * - ``pix_out_valid``, ``pix_out_data``, ``pix_out_sof``,
       ``pix_out_sol``, ``pix_out_eol``, ``pix_out_eof``
     - out
     - 1, 16, 1, 1, 1, 1
     - ``pix_clk``
     - east
     - corrected pixel with its markers
   * - ``st_valid``, ``st_ready``
     - in, out
     - 1
     - ``pix_clk``
     - north
     - state record handshake
   * - ``st_data``
     - in
     - 128
     - ``pix_clk``
     - north
     - state record
   * - ``st_sof``
     - in
     - 1
     - ``pix_clk``
     - north
     - record of a frame's first pixel
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1
     - ``pix_clk``
     - north
     - write-back handshake
   * - ``wb_data``
     - out
     - 80
     - ``pix_clk``
     - north
     - lag states 63:0, filtered pixel 79:64
   * - ``wb_keep``
     - out
     - 2
     - ``pix_clk``
     - north
     - bit 0: lag field present; bit 1: filtered field present
   * - ``wb_sof``
     - out
     - 2
     - ``pix_clk``
     - north
     - bit 0: first lag field of a frame; bit 1: first filtered field
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - 
     - south
     - ring clock, ring-domain reset (active low)
   * - ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data``
     - in
     - 1, 1, 8
     - ``ring_clk``
     - south
     - ring byte from the previous node
   * - ``ring_out_valid``, ``ring_out_sop``, ``ring_out_data``
     - out
     - 1, 1, 8
     - ``ring_clk``
     - south
     - ring byte to the next node
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - south
     - TAP
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - south
     - TAP data out, launched on the rising edge
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, ``tck``
     - south
     - scan mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``tck``
     - south
     - scan chains, gated by ``test_mode`` (``scan_out`` is 0 while
       ``test_mode`` is 0)

``tdo`` is launched on the rising edge of ``tck``, and the chip's TAP
chain retimes it to the falling edge at its own pin.

Pixel input
-----------

A pixel is taken in each clock with ``pix_in_valid`` high. There is no
backpressure. The line and frame rules are given in the specification
(*Line slots and frame flush*). Markers are read only with
``pix_in_valid``.

State records
-------------

A record moves in a clock with ``st_valid`` and ``st_ready`` both high.
``st_ready`` is registered and falls when the store holds a full line
of 1,536 records ahead of the pixels.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - offset
   * - 31:16
     - gain (Q2.14)
   * - 95:32
     - lag states 0 to 3, state n at bits 16n+47:16n+32
   * - 111:96
     - previous filtered pixel
   * - 116:112
     - defect code
   * - 127:117
     - reserved, ignored

The controller sends the records of each frame in pixel order, the
first with ``st_sof``. With full-width lines of 1,536 pixels, a
filtered pixel written back is read again, as the previous filtered
value of the same pixel in the next frame, at the earliest (H - 3) line
periods less 64 clocks after its beat was accepted, for a frame of H
lines. The controller must make each write visible to its reads within
that time. With narrower lines the store still reads up to 1,536
records ahead, which can be more than one frame, so a record may then
be read before the previous frame's write-back of it.

Write-back
----------

A beat moves in a clock with ``wb_valid`` and ``wb_ready`` both high.
``wb_ready`` loads the output register and reads the FIFO in the same
clock. The controller keeps one address counter for each field,
advanced by a beat whose ``wb_keep`` bit is set and restarted by the
field's ``wb_sof`` bit. ``wb_ready`` may be low for at most 16 clocks in
total in any P consecutive clocks, where P is the line period.

Register ring
-------------

The ring carries bytes on ``ring_clk``. The node forwards every byte,
with its valid and start-of-packet bits, two clocks after it enters,
and it never drops or inserts a byte. A packet has seven bytes, the
first with ``ring_in_sop``:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: opcode 7:6 (0 read, 1 write, 2 commit, 3 none), node 5:0
   * - 1
     - register address
   * - 2 to 5
     - data, most significant byte first
   * - 6
     - status

The node executes a packet whose node field is 0x2A. For a read it
replaces the four data bytes with the register's value as they pass.
Each byte is taken from the register in the clock in which it passes,
so ``STATUS`` bits can change between the bytes of one read. At the
status byte the node performs a write or a commit and ORs bit 0 (done)
or bit 1 (error) into the byte, and for a read it ORs done for a known
address and error for an unknown one. Other status bits pass unchanged.
A packet with opcode 3 passes untouched. A packet that a new start byte
cuts short is forwarded and not executed. Bytes may have gaps of any
length between them.

An error is set, and nothing is done, for an unknown address, a write
to a read-only register, and a write or commit while a commit is
pending (request, acknowledge or load-busy level high). A commit
ignores its address byte. After a ring reset the node executes no
packet whose header enters before it has cleared its shadow set. Such
a read passes unchanged, and such a write or commit gets the error
bit.

Registers
---------

Reads return the shadow set, which holds the last written values, and
not the active set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D584943
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - 0 ``og_enable``, 1 ``lag_enable``, 2 ``defect_enable``,
       3 ``filter_enable``, 7:4 ``motion_shift``
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - 0 ``underflow``, 1 ``wb_overflow_lag``, 2 ``wb_overflow_filt``,
       3 ``st_misaligned``, 4 ``frame_early``, 8 ``commit_pending``,
       15:12 ``LAG_TERMS``
   * - 0x03
     - ``LAG_NORM``
     - RW
     - 0x4000
     - 15:0 ``norm`` (Q2.14)
   * - 0x04 + n
     - ``LAG_TERM[n]``, n < ``LAG_TERMS``
     - RW
     - 0
     - 15:0 weight ``w[n]``, 31:16 decay ``a[n]``
   * - 0x20 + m
     - ``BLEND[m]``, m = 0 to 31
     - RW
     - 0
     - 8:0 ``k``

Unused bits read as 0 and are not stored. ``STATUS`` bits 0 to 4 are
sticky pixel-domain flags read through two-flop synchronizers, and a
commit's load clears them. A BIST run leaves them as they were.
``commit_pending`` is high from the commit until the node sees the
acknowledge fall.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring write while a commit is pending
     - refused with the error bit; the shadow set is unchanged
   * - commit while a commit is pending
     - refused with the error bit
   * - commit request rising while a frame start is in the pipeline
     - sampled only at the next processed frame's first pixel, so every
       unit loads on that frame
   * - ``ring_rst_n`` during a load
     - the load completes with the old shadow values; the node clears
       the shadow set only after the load-busy level falls
   * - ``pix_rst_n`` during a load
     - the load is abandoned and the active set takes its reset values;
       a reset before the acknowledge rises leaves the request high, and
       a request still high is served at the first processed frame
   * - record write against record read of one bank
     - the reader has the bank; the record waits in its bank's staging
       register and is written in a later clock
   * - BIST start during traffic
     - waits until no load is in progress, then clears and halts the
       pixel path and drops the write-back FIFO; traffic resumes
       unaligned after the run
   * - write-back FIFO full
     - the entry's fields are lost and suppressed to their next
       ``wb_sof``; sticky flag
   * - record missing when its pixel enters
     - identity record, skip count, sticky flag
   * - ``st_sof`` on a record of the wrong position
     - sticky flag, identity records to the frame's end, realign to
       the next ``st_sof``
   * - frame starting off the line grid within three line periods
     - frame dropped, its records consumed, sticky flag
