Run eco_trial_r11: rebuffer strings taken out on a copy of signoff_r11
======================================================================

Run ``signoff_r11`` missed setup by 0.023 ns on one endpoint at the slow
corner in ``func``::

   fail setup/func/slow_1p08V_125C: -0.022559 ns (at least 0), pix_in_sof to u_pixel_input/processing$_DFFE_PN0P_/D; 1 of 18088 endpoints miss, by 0.02256 ns in all

The path (``runs/signoff_r11_paths.rst``) runs from the port through three
gates of the input stage and then through 26 ``sg13g2_buf_1`` to
``sg13g2_buf_8`` cells named ``rebuffer*``, each driving only the next,
which took about 3 ns of the 3.8 ns between the port's budget and the
capture edge. Hold does not need them: at the fast corner the path's hold
slack was 1.383 ns with the string in place, and the string took about
1.0 ns of it. The eco stage sizes setup paths and never removes buffers,
and its two ``func`` steps left the path 0.028 ns short by its own
reading.

Commit fb75571 lets the eco stage remove such strings (three or more
rebuffer cells in a row on a path under 0.15 ns) before it sizes.
``repair_timing``'s own buffer removal, tried first, stopped with signal
11 in ``UnbufferMove``, and ``remove_buffers`` inside incremental global
routing stopped with GRT-0703, so the cells are removed before that
starts and the joined nets are touched once inside it.

Run
---

On copies of ``signoff_r11``'s ``eco_shift_2.odb`` and its ``func_2``
parasitics, ``flow/eco.tcl`` of fb75571 (``SDC=constraints/func.sdc``, 4
threads) was run as the stage's ``func_2`` step, then
``flow/antenna_wire.tcl``::

   eco before: setup -0.028 ns, hold 0.062 ns
   eco: 26 rebuffer cells removed: u_pixel_input/rebuffer23125 ... u_pixel_input/rebuffer23156 u_pixel_input/rebuffer25134
   eco: 6 nets changed
   eco after: setup 0.053 ns, hold 0.063 ns

``signoff run signoff/mozarkite_xic.toml --only slack,electrical,clocks``
on the result of the ``func_2`` step (``-D build`` pointed at a folder
whose ``6_final.odb`` is that database)::

   PASS  electrical   19 of 19 items passed, 116 s
   PASS  slack        42 of 42 items passed, 116 s
   FAIL  clocks       14 of 16 items passed, 238 s
           fail slew/func/typ_1p20V_25C: 402.13 ps (at most 150), u_lag_removal/decay[29]$_DFF_PN0_/CLK; 27 of 8137 pins over
   figures: period_ns=8.69 setup_slack_ns=0.053353 hold_slack_ns=0.062602

The clock slew is that of ``signoff_r11``, which this change does not
touch. The other checks were not run on the trial database, and the
antenna step had not finished when this record was written, so antenna
and routing of the changed nets are not judged here. A clean ``make
signoff`` of fb75571 or later has not been run.
