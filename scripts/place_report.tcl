# Placed timing and size in functional mode, ideal clocks, placement parasitics.
# ODB is the placed database, VIEWS holds the flow's copies of the SRAM Liberty.

source $::env(PROJECT_ROOT)/flow/corners.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# slack at each corner
foreach corner {slow fast} {
  set setup [sta::worst_slack -corner $corner -max]
  set tns [sta::total_negative_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  set hold_tns [sta::total_negative_slack -corner $corner -min]
  puts [format "corner %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" \
    $corner $setup $tns $hold $hold_tns]
}

puts "\nworst setup paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format summary
set worst [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
report_checks -path_delay max -corner slow -to [get_property $worst endpoint] -fields {fanout cap slew}

puts "\nworst hold paths, slow and fast corners"
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 6 -endpoint_path_count 1 \
    -format summary
}

# macro read paths: each A_DOUT must feed one capture flip-flop and nothing else
set dout [get_pins */u_macro/A_DOUT*]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set indirect 0
set farthest 0
set far 0
foreach pin $dout {
  set iterm [$block findITerm [get_full_name $pin]]
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"
      || [[[$load getInst] getMaster] findMTerm CLK] eq "NULL"} {
    incr indirect
    continue
  }
  lassign [$iterm getAvgXY] ok x1 y1
  lassign [$load getAvgXY] ok x2 y2
  set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
  if {$distance > $farthest} { set farthest $distance }
  if {$distance > 100} { incr far }
}
puts "\nA_DOUT pins: [llength $dout], not straight to one flip-flop D pin: $indirect,\
  capture flip-flops over 100 um away: $far, farthest [format %.1f $farthest] um"
report_checks -path_delay max -corner slow -through $dout -format end -group_path_count 3
report_checks -path_delay max -corner slow -through $dout

# cells and area
set total 0
set ties 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr total
  if {[string match sg13g2_tie* [$master getName]]} { incr ties }
  if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts "cells $total with 12 macros, $ties ties, $buffers buffers, [expr {$total - $ties - $buffers}] others"
puts [format "area: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
