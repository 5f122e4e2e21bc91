Design review
=============

The plan was reviewed against the requirements before design work, and
a second set of cases was raised against the plan later. Each row gives
the failing case, its severity, the fix taken, and the test or run that
covers it. Bench runs are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``wb_ready`` registered before use reaches the output register a
       clock late, so a beat is lost, repeated or the stream halves.
     - serious
     - ``wb_ready`` loads the output register and reads the FIFO in the
       same clock.
     - bench ``writeback`` run, every beat checked once
   * - R2
     - Two 10-clock stalls in one line overflow the 16-beat FIFO and
       shift every later write of the frame.
     - serious
     - At most 16 low clocks of ``wb_ready`` in any P consecutive
       clocks; a lost field is suppressed to its next ``wb_sof`` with a
       sticky flag.
     - bench ``writeback`` run, at and beyond the contract
   * - R3
     - An active set copied at input frame start changes the last two
       rows of the previous frame.
     - serious
     - The load bit travels with the frame-start marker and each unit
       loads at its own first output of the frame.
     - bench ``commit`` run
   * - R4
     - ``ring_rst_n`` during a pending commit clears the shadow set while
       the pixel side copies it.
     - serious
     - The shadow set has no reset; it is cleared after release only
       once the synchronized load-busy level is low.
     - bench ``ring_reset`` run
   * - R5
     - After an underflow the late records are kept, so every later pixel
       takes the record of an earlier pixel.
     - serious
     - A skip count discards as many late records as pixels underflowed.
     - bench ``underflow`` run
   * - R6
     - Macro clocks 0.4 ns early leave too little of the 0.6 ns skew limit
       for the flip-flop spread.
     - serious
     - Macro clock advance capped at 0.2 ns.
     - ``make clock-check``, run ``clock_tree``: macros 0.04 to 0.17 ns
       early, skew 0.32 ns (``func``) and 0.51 ns (``shift``)
   * - R7
     - ``tdo`` launched on the falling edge misses the 20 ns output budget.
     - serious
     - ``tdo`` launched on the rising edge.
     - ``signoff`` setup of ``tdo`` in both modes, run ``route_first``
   * - R8
     - The macro read margin left out the scan flip-flop's setup and the
       derate on the unshared clock path.
     - minor
     - Every ``A_DOUT`` goes straight to a register in the wrapper.
     - slow-corner timing of every ``A_DOUT`` path
   * - R9
     - Previous filtered values written on arrival overwrite a row that
       the motion window still reads.
     - minor
     - The previous-value row is written in the same access as the
       current values.
     - bench ``frames`` run, distinct previous values on every row
   * - R10
     - In a frame of three rows a record is fetched before its previous
       filtered value reaches DRAM.
     - minor
     - Frames of at least four rows; the controller's write-to-read limit
       is stated in the interface.
     - bench ``frames`` run with four-row frames
   * - R11
     - 0.63 mm2 of cells cannot hold the 6,500 to 7,500 scan flip-flops.
     - minor
     - Cell area planned at 0.67 to 0.73 mm2 with a wider core.
     - first synthesis and placement area
   * - S1
     - A commit request rising while a frame start is already past the
       first units loads only the later units, permanently.
     - serious
     - The request is sampled once at the input register and carried as
       the load bit; the acknowledge follows only a marker with the bit.
     - bench ``commit`` run
   * - S2
     - A ring reset during a copy lets the shadow set be cleared before
       the later units load, or a new commit be answered by the old
       acknowledge.
     - serious
     - A load-busy level from the pixel side; after a ring reset the node
       waits out its synchronizers and the busy level before clearing.
     - bench ``ring_reset`` run
   * - S3
     - A frame starting off the line grid collides with the flush of the
       previous frame's last two rows.
     - serious
     - A frame starts in a flush slot or three line periods or more after
       the last line began; otherwise it is dropped with a sticky flag.
     - bench ``frames`` run
   * - S4
     - After ``pix_rst_n`` alone in mid-frame, records and write-backs
       belong to the wrong pixels.
     - serious
     - After the reset records are discarded to the next ``st_sof``, and
       pixels are ignored until a frame start finds that record.
     - bench ``pix_reset`` run
