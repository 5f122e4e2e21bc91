# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizing for the 1.6% static limit (19 mV of 1.2 V at the typical corner).
# (This estimate was made for 4 um straps every 40 um; the straps are now
# 2.4 um every 30.24 um, 7.9% a rail, and the TopMetal1 stripes 12 um, which
# puts the sheet at 0.29 ohm/sq and the estimate at about 12 mV, 1.0%.)
# The estimate takes 150 mW of virus power, 125 mA a rail, drawn evenly over
# 4.7 mm2 and fed from five pads a rail, 25 mA each. With 10 um TopMetal1
# stripes every 35 um (29% a rail, 0.074 ohm/sq seen north-south) and 4 um
# Metal5 straps every 40 um (10% a rail, 1.03 ohm/sq east-west), the grid acts
# as a sheet of sqrt(0.074 * 1.03) = 0.28 ohm/sq around each pad, which drops
# 25 mA * 0.28 / pi * ln(900 um / 10 um) = 10 mV. Rails, vias and the macro
# grid add about 2 mV, so the estimate is 12 mV (1.0%).

# standard cells
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 12.0 -pitch 35.0 -offset 8.0 -spacing 5.5 \
  -extend_to_boundary

# Metal1 to TopMetal1 stacks are cut to eight columns so that Metal2 to Metal4
# keep most of their tracks under the wide stripes. A rail feeds its cells
# only through these stacks (20 ohm a cut on Via1 to Via4), so where repeaters
# crowd the local drop is set by the number of cuts: four columns left the
# virus hot spots 2.4 mV above the mean drop (runs/ir_virus.rst).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8

# The Metal5 straps run parallel to the rails, so they sit in a grid of their
# own: in the rails' grid pdngen takes the space between them for channels
# that it cannot repair (PDN-0179). Being in another grid, they are unseen by
# the rails' Metal1 to TopMetal1 stacks, which therefore must never meet them:
# a strap over a rail of its own net gave overlapping TopVia1 arrays (TV1.a,
# TV1.b) and Metal5 notches (M5.b), and over a rail of the other net a
# VDD-VSS short. Each strap is 2.4 um wide and centred between two rails
# (rows are 3.78 um; a strap's centre lies 5.5 rows above the core's lower
# edge, and then every 4 rows, VDD and VSS in turn), which leaves 0.38 um of
# Metal5 space to the rails' via pads, above the 0.21 um of rule M5.b.
# The pitch of 8 rows and the 12 um TopMetal1 stripes come from the virus
# IR maps (runs/ir_virus.rst): the drop is set by the spread of each tap's
# current through the grid, and the east-west straps are its weak
# direction. TopMetal1 then covers 69% of the area, under the 70% of the
# kit's rule TM1.d.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.4 -pitch 30.24 -offset 20.79 -spacing 12.72
add_pdn_stripe -grid straps -layer TopMetal1 -width 12.0 -pitch 35.0 -offset 8.0 -spacing 5.5 \
  -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# The ring in the die margin joins every TopMetal1 stripe along the north and
# south edges, so that the taps feed the channel mouths between the macros
# directly. Pins on those edges are on Metal2 and Metal4, and on Metal3 at
# the east and west edges, so the ring blocks none of them. North and south
# it stands 2.3 um off the core, clear of the macro grids' 2 um halo: nearer,
# pdngen cut the inner ring at every macro of rows A and D.
add_pdn_ring -grid straps -layers {Metal5 TopMetal1} -widths {3.4 3.4} -spacings {1.8 1.8} \
  -core_offsets {0.8 2.3 0.8 2.3}

# macros: Metal5 across the Metal4 supply pins, dense enough that VDD! (38 um
# tall at the pin edge) is crossed by at least one strap. The straps stay
# within the macro's halo: drawn over its boundary they reached the rails
# beside the macro and met the rails' via stacks there (TV1.a, TV1.b). The
# core's TopMetal1 stripes cross every macro, so they join the straps there.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 6.0 -spacing 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
