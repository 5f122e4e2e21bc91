# Last step of the eco stage: a diode under the wire of each net that still
# breaks the antenna ratio on Metal2 after the steps' own rounds, in a
# session of its own, since the router writes its copy of the wires back
# over a via drawn after it has run once in a session. The database is
# copied unchanged where no violation is left.

set work $::env(ECO_WORK)
file mkdir $work
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/eco_route.tcl

set count [check_antennas -report_file $work/antenna_0.rpt]
if {$count == 0} {
  puts "antenna wire: no violation"
  file copy -force $::env(ODB) $::env(OUT)
  exit
}

eco_open
detailed_placement
check_placement
source $::env(PROJECT_ROOT)/flow/decap.tcl
global_route -end_incremental
set placed [wire_diodes $work/antenna_0.rpt]
check_placement
detailed_route -output_drc $work/route_drc.rpt -verbose 1
set left [check_antennas -report_file $work/antenna_1.rpt]
puts "antenna wire: $placed diodes under wires, violations $count to $left"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUT)
