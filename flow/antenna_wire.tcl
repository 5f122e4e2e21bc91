# Last step of the eco stage: antenna repair on the routed block, in a session
# of its own. Each net that breaks the ratio on Metal2 first gets a diode
# under its longest Metal2 wire, joined by a drawn via (wire_diodes in
# flow/eco_route.tcl); this must come before the session's first
# detailed_route, since the router writes its own copy of the wires back
# over a via drawn after it has run once (run signoff_r6). The router's own
# repair rounds then take what is left, and a diode beside each gate that
# they leave (gate_diodes) the rest. The database is copied unchanged
# where no violation is found.

set work $::env(ECO_WORK)
file mkdir $work
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/eco_route.tcl

set count [check_antennas -report_file $work/antenna_wire.rpt]
if {$count == 0} {
  puts "antenna: no violation"
  file copy -force $::env(ODB) $::env(OUT)
  exit
}

eco_open
detailed_placement
check_placement
source $::env(PROJECT_ROOT)/flow/decap.tcl
global_route -end_incremental
set placed [wire_diodes $work/antenna_wire.rpt]
check_placement
set route_args [list -output_drc $work/route_drc.rpt -verbose 1]
route_block $work {*}$route_args
puts "antenna: $placed diodes under wires, $count violations before"
set left [antenna_rounds $work $route_args]
if {$left > 0} {
  check_antennas -report_file $work/antenna_gates.rpt
  set beside [gate_diodes $work/antenna_gates.rpt]

  # the placer's grid takes in the new diodes here, or fill goes over them
  check_placement
  route_block $work {*}$route_args
  set after [check_antennas -report_file $work/antenna_after.rpt]
  puts "antenna: $beside diodes beside gates, violations $left to $after"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUT)
