Run eco_trial_r10: own buffer for a macro pin over its slew limit
=================================================================

Run ``signoff_r10`` failed sign-off on one pin, ``A_BIST_MEN`` of
``u_state_lo_1`` at 0.391 ns against 0.38 ns at the fast corner, behind
``wire21212`` (``sg13g2_buf_16``), whose wire crosses 400 um of macro rows
C and B (``runs/signoff_r10.rst``). Commit 55419b4 gives such a pin a
buffer of its own in the eco stage. This run tried it on a copy of that
run's database after the flow's last stage: the base results were linked
into a new build folder and ``make -o .../final.done eco NUM_CORES=6`` ran
the eco stage of 55419b4 on them (107 minutes at 6 threads), followed by
``signoff run --only electrical,slack,antenna -D build=... -j 6`` with an
output folder of its own.

The eco stage's first functional step found the pin and inserted the
buffer, and its extraction after rerouting showed no slew violator::

   eco: u_state_lo_1/u_macro/A_BIST_MEN gets a buffer of its own (driver sg13g2_buf_16)
   eco: 47 nets changed
   eco after: setup 0.153 ns, hold 0.038 ns
   fanout: 0 pins over 8

The antenna step ended with 0 violations, and sign-off's checks on the
result gave::

   PASS  antenna      1 of 1 items passed, 49 s
   PASS  electrical   19 of 19 items passed, 103 s
   PASS  slack        42 of 42 items passed, 104 s
   figures: period_ns=8.69 setup_slack_ns=0.15272 hold_slack_ns=0.037767

Setup is unchanged at +0.153 ns and hold moved from +0.037826 to
+0.037767 ns. Only these three checks ran on the trial; routing, DRC,
LVS, power, IR and the own checks did not, and the trial is no release.
The next full run is one ``make signoff`` of a commit that carries
55419b4.
