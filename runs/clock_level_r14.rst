Run clock_level_r14: the tree builder's delay buffers taken out on a copy of signoff_r14
========================================================================================

Run ``signoff_r14`` passed sign-off, but the project's own clock check
read 0.719 ns of ``pix_clk`` skew at the slow corner in ``func`` (and in
``shift`` for ``tck``), against the 0.6 ns that the requirements allow.
The arrivals behind the root of the lag settings clock gates
(``runs/signoff_r14.rst``) showed four chains of ``delaybuf_*`` cells that
the tree builder had added on placement parasitics to level branches that
read early there; once extracted, those branches read late.

Commit ede83ad adds ``flow/clock_level.tcl`` as the eco stage's first
change: on the extracted block at the slow corner (``func``, no derates,
as the clock check reads arrivals) it takes out, one at a time, the delay
buffer whose removal most narrows the spread of register and macro clock
arrivals, and stops when no removal gains 5 ps. The changed nets are
routed again by ``flow/eco_route.tcl``.

Run
---

On a copy of ``signoff_r14``'s ``eco_base.odb`` with its extracted
parasitics, ``flow/clock_level.tcl`` of ede83ad, 8 threads, about 17
minutes including the detailed route of the changed nets (1,050 route
violations after the first pass, 0 at the end). It took out four delay
buffers:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Stage delay
     - Clock pins below
   * - ``delaybuf_4``
     - 0.114 ns
     - 81
   * - ``delaybuf_19``
     - 0.107 ns
     - 407
   * - ``delaybuf_7``
     - 0.099 ns
     - 81
   * - ``delaybuf_21``
     - 0.106 ns
     - 3,069

25 nets changed; the predicted spread was 0.381 ns. After a new
extraction, the own clock check (``scripts/clock_tree.tcl``) read
``pix_clk`` in ``func`` at the slow corner with 2.431 ns of insertion and
0.373 ns of skew, 0.164 ns of skew at the fast corner, and the macros'
offsets from the register mean between -0.126 and +0.089 ns, inside the
floorplan's plan.

What the trial did not settle
-----------------------------

- The ``tck`` figures of this database (insertion 3.013 ns in ``func``
  at the slow corner, skew 0.822 ns in ``shift``) are those from before
  the eco stage's trim step, which in ``signoff_r14`` took four stages
  off the ``tck`` TAP branch and two off the register ring's branch. The
  trim step was not run on the trial database.
- Static timing on the trial database before the eco stage's repairs read
  setup -0.07 ns (``u_writeback`` FIFO, against -0.108 ns on
  ``signoff_r14``'s ``eco_base.odb``) and hold -0.05 ns (macro
  ``A_DIN``/``A_ADDR``); the stage's hold and setup repair steps follow
  the leveling step in the flow, and were not run on the trial.
- No sign-off check was run on the trial database. The trial's logs and
  databases were on a machine that has since been replaced, so only the
  figures above, copied from its logs at the time, are kept.
