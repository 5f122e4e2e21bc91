Hand-off documents against release 1.1 (run docs_check)
=======================================================

``doc/integration.rst`` and the *Power grid* section of
``doc/floorplan.rst`` quoted run ``signoff_r4``, the first grid of
release 1.0, and the section described stacks of four via columns and no
ring. Both now describe release 1.1, the layout of run ``signoff_r9``,
and the power grid section gives the grid that ``flow/pdn.tcl`` draws
with a new hand estimate of the drop.

``make check-docs BUILD=folder`` compares the documents with a build
folder. It runs ``scripts/integration_figures.py BUILD --check DOC`` for
each document in ``DOCUMENTS`` (both by default). Every sentence and
table that the script prints must stand in the document exactly as
printed, tables cell by cell except the descriptive port column. Every
other number in the checked sections (all of ``doc/integration.rst``,
the power grid section of ``doc/floorplan.rst``) must be one of the
design values that the script lists for its section. A differing figure,
a printed figure that the document lacks, a number that is neither
printed nor listed, and a listed value that is gone from its section
each give a ``DIFFERS`` line, and the target fails. The script prints 15
sentences and 4 tables (129 compared cells) for ``doc/integration.rst``
and 4 sentences for ``doc/floorplan.rst``, and lists 111 design values.

``make signoff`` only prints these figures, into
``checks/signoff/figures.txt`` of its build folder. The comparison is a
target of its own because the documents can take a layout's figures only
after its ``make signoff``. Like the record check of ``release_1_1``, it
runs on the release build once the documents are committed.

Runs
----

Both runs read the build folder of ``signoff_r9``
(``/var/cache/mozarkite-run9``, not written), from a checkout at commit
1c16257 with this change applied and not yet committed. Each took under
3 s.

The documents as committed at 1c16257, copied under their own names to
a scratch folder (its path shortened to ``old/`` below)::

   make check-docs BUILD=/var/cache/mozarkite-run9 DOCUMENTS="old/integration.rst old/floorplan.rst"

   DIFFERS old/integration.rst, Hand-off views: '325' in the doc, '289' from the build, in '289 dummy clock loads and the 11 unread inputs ``st_data[127:117]``'
   DIFFERS old/integration.rst, Hand-off views: missing 'the checks found 19 views and 308 abstract pins equal to the ports (2 of them supplies on TopMetal1), and 6 models within 20 ps of the block at every port'
   DIFFERS old/integration.rst, Timing models: table 'Corner and mode', row 1 (slow, ``func``), Setup: '0.286' in the doc, '0.285' from the build
   DIFFERS old/integration.rst, Clocks: table 'Corner', row 1 (slow), ``pix_clk`` mean (ns): '2.078' in the doc, '1.992' from the build
   DIFFERS old/integration.rst, Test access: '1,015' is neither printed from the build nor a design value ('...lacement order, and in run   each holds 1,015 flip-flops (8,120 in all,  ), so  . The...')
   DIFFERS old/integration.rst, Power: '164.6' in the doc, '163.3' from the build, in 'at the virus power of 163.3 mW (136.0 mA a rail at 1.20 V)'
   DIFFERS old/integration.rst, Power: '0.90' in the doc, '0.696' from the build, in 'was 0.696% (VDD) and 0.645% (VSS) at 1.25 times the virus power'
   DIFFERS old/integration.rst, Power: '1.03' in the doc, '1.30' from the build, in 'a 2% chip budget leaves 1.30% for'
   DIFFERS old/floorplan.rst, Power grid: missing '6.61 mV (0.55%) on VDD and 6.17 mV (0.51%) on VSS, 1.27 and 1.30 mV above the mean drop'
   DIFFERS old/floorplan.rst, Power grid: '56' is neither printed from the build nor a design value ('...  takes out the rail stacks under them (56 stacks), and those rails keep the stack...')
   DIFFERS old/floorplan.rst, Power grid: design value '3.4' is listed but not in the section
   DOCS FAIL: 126 differences between old/integration.rst, old/floorplan.rst and /var/cache/mozarkite-run9
   make: *** [mk/handoff.mk:160: check-docs] Error 1

The documents of this change::

   make check-docs BUILD=/var/cache/mozarkite-run9

   DOCS PASS: every figure of doc/integration.rst, doc/floorplan.rst equals /var/cache/mozarkite-run9

.. list-table::
   :header-rows: 1

   * - Difference
     - Documents at 1c16257
     - Documents of this change
   * - figure differs from the build
     - 69
     - 0
   * - printed figure missing
     - 6
     - 0
   * - number neither printed nor listed
     - 14
     - 0
   * - listed design value gone
     - 37
     - 0

The listed values that were gone belong to the new estimate in the power
grid section. Single edits of the new documents each failed with one
``DIFFERS`` line: a cell of the clock table changed, a table row
removed, the renamed-net count removed from its sentence, the virus
power repeated in another sentence, an unprinted tile power added to the
power grid section, and that section renamed. A build folder without its
LEF abstract failed on the missing file.

Not checked
-----------

The run name and commit that the documents give (``signoff_r9``,
476660f) are not in the build folder, so the target does not compare
them. A listed design value passes anywhere in its section, so a run
figure that happens to equal one there would pass. Numbers inside
literals and counts written as words are skipped, except the counts that
the script prints (pads a rail, scan chains). The sections of
``doc/floorplan.rst`` other than the power grid are not compared, and the
arithmetic of the hand estimate is not checked. The new step of ``make
signoff`` that writes ``figures.txt`` has not run inside ``make
signoff``; the same command was run on its own, with the build folder of
``signoff_r9`` and with a missing one.

Run signoff_r12
---------------

The documents were brought to run ``signoff_r12`` from a checkout at
commit 5a501ef with the change applied. ``make check-docs
BUILD=/var/cache/mozarkite-run12`` gave 57 differences against the text
first written for ``signoff_r11``, then ``DOCS PASS: every figure of
doc/integration.rst, doc/floorplan.rst equals
/var/cache/mozarkite-run12``. The power grid's hand estimate now takes
32 mA a north pad as a bound above every north pad of the run, so that
its figures (32, 11, 0.11, 0.015 and 1.4) no longer follow one run's
current. The ratio of the estimate to one run's drop (1.45 on
``signoff_r9``) was a run figure kept among the design values, and is
gone from both the section and ``scripts/integration_figures.py``.
