Release 1.1 (runs signoff_r9 and release_1_1)
=============================================

Release 1.1 is the layout that ``make signoff`` built from a clean clone
of commit 476660f (run ``signoff_r9``, ``runs/signoff_r9.rst``). That run
gave SIGNOFF PASS and every own check passed. The release run followed on
the same build folder, in the same clone brought to commit 38ac269, which
adds to 476660f only records, documents, the run's ``runs/signoff.csv``,
the updated ``signoff/pending`` and an option of
``scripts/ir_hotspots.py`` (none of them an input of a flow stage)::

   signoff run signoff/mozarkite_xic.toml --release -j 12 --out build/signoff/release

It took 24.5 minutes (routing 1,464 s, DRC 1,017 s, LVS 898 s and IR
799 s, in parallel) and ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mozarkite_xic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars were applied (``release`` is true in its report, and no
check was left out). The record check compared the 19 figures of
``runs/signoff.csv``, written by ``signoff_r9``, and the release run
matched each.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - clean clone, ``make signoff NUM_CORES=12 RECORD=1``
     - 13:14
     - 3 h 3 min to the last own check
   * - ``signoff run --release -j 12``
     - 16:19
     - 24.5 min

Not run or not judged: density rules (sign-off's DRC does not check
them), the kit's extra DRC rules (sign-off's note: not run for a release
of over 10,000 cells), glitch power (activity without cell delays), and
the inside of the SRAM macros, which sign-off reads as black boxes.
``signoff/pending`` holds one row of the project's own, ``ir-hotspots``:
the virus IR hot spots are lowered but not cleared
(``runs/ir_virus.rst``), although the drop is within its limits. The
release run passed with that row in place, since its key names no check
of sign-off.
