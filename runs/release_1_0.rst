Release 1.0 (runs signoff_r4 and release_1_0)
=============================================

Release 1.0 is the layout that ``make signoff`` built from a clean clone
of commit 246376b (run ``signoff_r4``, ``runs/signoff_r4.rst``). That run
gave SIGNOFF PASS and every own check passed. The release run followed on
the same build folder, in the same clone brought to commit e036529, which
adds only the run's ``runs/signoff.csv`` and the updated
``signoff/pending`` to 246376b::

   signoff run signoff/mozarkite_xic.toml --release -j 8 --out build/signoff/release

It took 26 minutes (routing 1,558 s, LVS 1,334 s, IR 1,255 s and DRC
916 s, in parallel) and ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mozarkite_xic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars were applied (``release`` is true in its report, and no
check was left out). Unlike in ``signoff_r4``, which wrote the figures,
the record check compared here: its 19 items are the figures of
``runs/signoff.csv``, and the release run matched each within 2%.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - clean clone, ``make signoff NUM_CORES=8 RECORD=1``
     - 22:36
     - 4 h 25 min to the last own check
   * - ``signoff run --release -j 8``
     - 02:53
     - 26 min

Not run or not judged: density rules (sign-off's DRC does not check
them), glitch power (activity without cell delays), and the inside of the
SRAM macros, which sign-off reads as black boxes. ``signoff/pending``
holds one row of the project's own, ``ir-hotspots``: the virus IR hot
spots of this layout's grid are not cleared, although the drop is within
its limit (0.97% at 1.25 times the virus power, limit 2%). The release
run passed with that row in place, since its key names no check of
sign-off.
