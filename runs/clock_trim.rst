Test clock trim on the routed block (run clock_trim_r2)
=======================================================

The own clock check on the layout of run ``route_second`` failed on the
skew of tck in scan shift: 0.824 ns at the slow corner against 0.6 ns.
The delay chains that level the TAP's registers and the ring tree with the
pixel tree were sized after the tree on placement parasitics, against a
pixel tree mean of 2.76 ns. Extracted, the routed pixel tree's mean is
2.21 ns, so the TAP's registers arrived 0.65 ns after it.

The chains are now trimmed in ``make eco`` by ``flow/clock_trim.tcl``,
before the hold sessions. It reads parasitics extracted from the routed
block (``flow/extract.tcl``), measures each branch's mean latency and one
chain stage's delay at the slow corner, removes (or adds) whole buffers at
the load end of each chain, and routes the changed nets again with the
same incremental steps as the hold change (``flow/eco_route.tcl``). A new
tree and routing was not chosen, because the tree builder cannot see the
chains, and placement parasitics would again be what sizes them.

The trial ran the script on a copy of the final database of
``route_second`` (after its hold change), with 4 threads, commit 33cab8c;
the session took 27 minutes with extraction. The script's own lines::

   clock trim tck_tap: mean 2.860 ns against 2.212 ns, 17 buffers of 0.128 ns, -5
   clock trim ring_clk_test: mean 2.478 ns against 2.212 ns, 7 buffers of 0.132 ns, -2
   eco: 2 nets changed

The antenna check after routing found no violation. The own clock check
(``scripts/clock_tree.tcl``) on the trimmed database, with parasitics
extracted again by ``flow/extract.tcl``:

.. list-table::
   :header-rows: 1

   * - Clock, mode, corner
     - Insertion before
     - Insertion after
     - Skew before
     - Skew after
   * - tck, shift, slow
     - 2.894 ns
     - 2.408 ns
     - 0.824 ns
     - 0.338 ns
   * - tck, shift, fast
     - 1.225 ns
     - 1.093 ns
     - 0.287 ns
     - 0.155 ns
   * - tck, func, slow
     - 2.894 ns
     - 2.257 ns
     - 0.027 ns
     - 0.027 ns
   * - pix_clk, func, slow
     - 2.321 ns
     - 2.321 ns
     - 0.338 ns
     - 0.338 ns

The macros' clock pins stay within -0.086 to +0.092 ns of the mean
flip-flop arrival. The "before" figures are those of the final layout of
``route_second`` read with sign-off's parasitics; the "after" figures use
the project's own extraction, which is not sign-off's. Timing of the
trimmed database was not run in this trial: the earlier TAP clock moves
hold on the paths between the TAP and its scan neighbours, which the hold
sessions that follow the trim in ``make eco`` repair. The layout that
carries the trim is that of run ``route_third``.
