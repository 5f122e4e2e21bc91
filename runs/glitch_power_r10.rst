Glitch power in the virus window of run signoff_r10
===================================================

The method, inputs and limits are those of ``runs/glitch_power_r9.rst``;
every figure is an estimate at the typical corner. The command was
``make glitch-power BUILD=/var/cache/mozarkite-run10
GLITCH_OUT=/var/cache/wd-glitch/run10b`` at 2 threads and ``nice -n 5``,
45 minutes, on the build of ``signoff_r10``.

The first attempt on that build stopped on its own check after both
simulations, ``GLITCH-POWER FAIL: SDF not read in full``, with 54
``VPI error: Could not insert intermodpath!`` lines in the timed run. Each
was a wire from a shared tie cell (``L_HI``) to several bits of one macro
port (``A_BM``), which Icarus cannot annotate. Tie nets never switch, so
``scripts/glitch_sdf.py`` now leaves out every interconnect from a tie cell
(8,080 more interconnects dropped, 39,564 in all), and the second attempt
read the SDF without an error or warning. Both simulations compared the
outputs in all 1,508 clocks of the window without a mismatch or an
unknown bit.

======================  ==============  ==============  ==============  ==============
Group                   Zero-delay mW   Timed mW        Glitch mW       Share
======================  ==============  ==============  ==============  ==============
sequential              60.78           62.97           2.19            3.5%
combinational           22.46           26.32           3.86            14.7%
clock                   17.97           17.97           0.00            0.0%
macro                   44.65           44.75           0.10            0.2%
total                   145.86          152.02          6.15            4.0%
======================  ==============  ==============  ==============  ==============

Against release 1.1 (``signoff_r9``: 5.95 mW, 3.5% of 169.54 mW) the
glitch power is about the same, 6.15 mW, and its share is larger because
the clock tree's power fell. Most of it is again in ``u_motion_detect``
(2.61 mW), ``u_defect_interp`` (1.26 mW), ``u_lag_removal`` (0.97 mW)
and ``u_offset_gain`` (0.71 mW). With the estimate added, the virus power
of this layout would be about 152 mW, above the 151 mW goal that
sign-off judges on zero-delay activity (145.73 mW). The zero-delay
total of this simulation is 0.13 mW above sign-off's, a difference that
was not traced.
