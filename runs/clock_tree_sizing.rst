Clock tree sizing trials on the placement of signoff_r9
=======================================================

The tree step of run ``signoff_r9`` gave every level ``sg13g2_buf_16``
(``CTS-0050`` and ``CTS-0051``: root and sink buffer ``sg13g2_buf_16``,
one buffer type characterised), because the flow named no buffer list.
Three trees were built on a copy of that run's placement
(``3_place.odb``) with ``make cts`` at 8 threads, each in about 3.5
minutes, and judged with ``make clock-power`` and ``make clock-check`` on
the tree stage's database (placement parasitics). Only the tree step's
settings changed between them.

==========  ============================================  ========  ===========  ===========  ======================
Tree        Settings                                      Estimate  Buffers,     Clock nets,  Cells
                                                          (mW)      internal     switching
==========  ============================================  ========  ===========  ===========  ======================
signoff_r9  none                                          22.86     14.66        8.10         1,575 buf_16
trial 1     buf_list buf_4 buf_8 buf_16, root buf_16,     13.42     6.68         6.63         517 buf_16,
            sink buffer buf_4                                                                  1,086 buf_4
trial 2     buf_list buf_4 buf_8, root buf_16,            12.04     5.49         6.45         308 buf_16,
            sink buffer buf_4                                                                  215 buf_8
trial 3     buf_list buf_4 buf_8, root buf_8,             11.20     4.78         6.33         8 buf_16, 513 buf_8,
            sink buffer buf_4                                                                  1,088 buf_4
==========  ============================================  ========  ===========  ===========  ======================

Estimates are at the typical corner in ``func`` with the clocks' own
activity, in mW. The figures of signoff_r9's tree come from its
``4_cts.odb``. In trial 1 the tree step still used ``sg13g2_buf_16`` on
144 leaves of the small trees and on 273 trunk buffers, and in trial 2 on
the roots and trunks of every tree; naming ``sg13g2_buf_8`` as the root
buffer left only the eight buffers of ``flow/clock_roots.tcl``.

``make clock-check`` on trial 3 against signoff_r9's tree stage:

==========================  ==========  =======
Figure, slow corner         signoff_r9  trial 3
==========================  ==========  =======
``pix_clk`` insertion       2.669 ns    2.713 ns
``pix_clk`` skew            0.416 ns    0.415 ns
``tck`` insertion, shift    2.944 ns    2.996 ns
``tck`` skew, shift fast    0.592 ns    0.446 ns
macros against flip-flops   -0.162 ns   -0.222 ns
==========================  ==========  =======

Trial 3 failed the check only on the macro clock pins, 0.222 ns ahead
of the mean flip-flop against the plan's 0.2 ns::

   CLOCK-TREE FAIL: macro clock -0.222 ns against the flip-flops (pix_clk func slow),
   macro clock -0.226 ns against the flip-flops (tck shift slow); worst insertion
   2.996 ns (tck shift slow), worst skew 0.446 ns (tck shift fast), limits 3.0 and 0.6 ns

The leaf buffers of the macro branches were ``sg13g2_buf_4`` driving two
to four macros, 169 fF at an estimated 179 ps of slew at the typical
corner, against sign-off's clock-slew bar of 150 ps. Two changes
followed. ``flow/clock_sizing.tcl`` swaps a buffer up when its load is
over 90 fF (``sg13g2_buf_4``) or 180 fF (``sg13g2_buf_8``); on trial 3's
database it swapped the six macro leaves (109 to 169 fF) and nothing
else. ``flow/clock_balance.tcl`` delays each band's macro branch to a
lead of about 0.1 ns; on trial 3's database it added one buffer to the
north branch (0.175 to 0.041 ns) and none to the south (0.118 ns). Both
were tried on that database alone, not in a tree stage of their own; the
first full run with them is ``signoff_r10``.
