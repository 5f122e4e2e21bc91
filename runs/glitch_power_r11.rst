Glitch power in the virus window of run signoff_r11
===================================================

The method, inputs and limits are those of ``runs/glitch_power_r9.rst``;
every figure is an estimate at the typical corner. The command was
``make glitch-power BUILD=/var/cache/mozarkite-run11
GLITCH_OUT=/var/cache/wd-glitch/run11`` at 2 threads and ``nice -n 5``,
from a checkout at commit d2b2c87, on the build of ``signoff_r11`` (the
repaired RTL). It took 57 minutes, 51 of them in the two simulations,
while a layout run held 12 other cores. Both simulations compared the
outputs in all 1,508 clocks of the window without a mismatch or an
unknown bit, and the SDF was read without an error.

======================  ==============  ==============  ==============  ==============
Group                   Zero-delay mW   Timed mW        Glitch mW       Share
======================  ==============  ==============  ==============  ==============
sequential              61.34           63.55           2.21            3.5%
combinational           21.83           26.41           4.58            17.4%
clock                   18.04           18.04           0.00            0.0%
macro                   44.65           44.38           -0.27           -0.6%
total                   145.86          152.38          6.52            4.3%
======================  ==============  ==============  ==============  ==============

The glitch power is 0.37 mW above that of ``signoff_r10`` (6.15 mW), all
of it in the combinational group. It again sits in ``u_motion_detect``
(2.59 mW), ``u_defect_interp`` (1.83 mW), ``u_lag_removal`` (0.97 mW) and
``u_offset_gain`` (0.94 mW). The macros read 0.27 mW less in the timed
run than without delays; the twelve macros each lose 0.01 to 0.05 mW,
and the cause was not traced. With the estimate added, the virus power
of this layout would be about 152.4 mW, above the 151 mW goal that
sign-off judges on zero-delay activity (145.71 mW).
