# usage: ODB=DATABASE [SPEF=FILE] openroad -no_init -exit scripts/clock_power.tcl
# Clock-tree power at the typical corner in func, with the clocks' own
# activity and the default activity elsewhere. It is an estimate to compare
# trees at the tree and global-route stages, not sign-off's figure, which
# uses the workload's activity over the virus window.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set root [file normalize [file join [file dirname [info script]] ..]]
set lib $flow_home/platforms/ihp-sg13g2/lib

proc fail {message} {
  puts "CLOCK-POWER FAIL: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} { fail "no database, set ODB" }
read_liberty $lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} { fail "no parasitics $::env(SPEF)" }
  read_spef $::env(SPEF)
  set source "parasitics $::env(SPEF)"
} else {
  source $flow_home/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate"
}

# clock network: every cell whose output net carries a clock
set groups {buffers gates other}
foreach group $groups {
  set count($group) 0
  set internal($group) 0.0
  set switching($group) 0.0
  set leakage($group) 0.0
}
set cells {}
foreach inst [get_cells -hierarchical *] {
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { set clocked 1 }
  }
  if {!$clocked} continue
  set cell [get_property $inst ref_name]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
    set group buffers
  } elseif {[regexp {gcp} $cell]} {
    set group gates
  } else {
    set group other
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] in sw lk total
  incr count($group)
  set internal($group) [expr {$internal($group) + $in}]
  set switching($group) [expr {$switching($group) + $sw}]
  set leakage($group) [expr {$leakage($group) + $lk}]
  dict incr cells $cell
  if {![info exists by_cell($cell)]} { set by_cell($cell) 0.0 }
  set by_cell($cell) [expr {$by_cell($cell) + $total}]
}

puts "clock power from $source, typical, func"
set sum 0.0
foreach group $groups {
  set total [expr {$internal($group) + $switching($group) + $leakage($group)}]
  set sum [expr {$sum + $total}]
  puts [format "CLOCK-POWER %-8s %5d cells  internal %7.3f  switching %7.3f  leakage %6.4f  total %7.3f mW" \
          $group $count($group) [expr {$internal($group) * 1e3}] [expr {$switching($group) * 1e3}] \
          [expr {$leakage($group) * 1e3}] [expr {$total * 1e3}]]
}
puts [format "CLOCK-POWER total %.3f mW" [expr {$sum * 1e3}]]
foreach {cell number} [lsort -stride 2 -index 0 $cells] {
  puts [format "CLOCK-CELLS %-16s %5d  %7.3f mW" $cell $number [expr {$by_cell($cell) * 1e3}]]
}
if {$count(buffers) == 0} { fail "no clock buffer found" }
