# usage: STEP=views ODB=DATABASE SPEF=FILE OUT=FOLDER openroad -no_init -exit scripts/glitch_power.tcl
#        STEP=power ODB=DATABASE SPEF=FILE VCD=FILE SCOPE=PATH OUT=FILE openroad -no_init -exit scripts/glitch_power.tcl
# views writes the netlist and its typical-corner SDF for the gate-level
# simulation, power reads the simulation's VCD and writes power by group.

set root [file normalize [file join [file dirname [info script]] ..]]
set macro_cell RM_IHPSG13_1P_512x64_c2_bm_bist

proc fail {message} {
  puts "GLITCH-POWER FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "no file $path" }
}

set step [setting STEP]
if {$step ni {views power}} { fail "unknown STEP $step" }
set spef [setting SPEF]
need_file [setting ODB]
need_file $spef

# typical corner
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $libs/sg13g2_sram/lib/${macro_cell}_typ_1p20V_25C.lib
read_db [setting ODB]

# The clock tree's names under kept modules carry escaped slashes, while
# sign-off's parasitics name them with plain ones.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

set ::env(PROJECT_ROOT) $root
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Instances and internal nets get plain names from their database ids, the
# same in both steps, once the parasitics are read. Escaped names with
# slashes, brackets and dots would otherwise pass through the simulator's SDF
# and VCD handling and the VCD reader, each with its own escaping.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^(instance|net)[0-9]+_$} [$object getName]]} { fail "[$object getName] clashes with the plain names" }
}
foreach inst [$block getInsts] {
  set original([$inst getId]) [$inst getName]
  $inst rename instance[$inst getId]_
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && ![$net isSpecial]} { $net rename net[$net getId]_ }
}

if {$step eq "views"} {
  set out [file normalize [setting OUT]]
  file mkdir $out

  # without physical-only cells
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} { lappend physical $master }
  }
  puts "GLITCH-POWER left out of the netlist: $physical"
  write_verilog -remove_cells $physical $out/netlist.v

  # Derates are left out, so that early and late delays agree.
  unset_timing_derate
  write_sdf -divider . -include_typ -no_timestamp $out/typical.sdf
  puts "GLITCH-POWER written: $out/netlist.v $out/typical.sdf"
  exit 0
}

# activity of the window
set vcd [setting VCD]
need_file $vcd
read_vcd -scope [setting SCOPE] $vcd
set annotated 0
set missing {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr annotated
  } else {
    lappend missing "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
  }
}
set counts {}
foreach name $missing { dict incr counts $name }
puts "GLITCH-POWER output pins from the VCD: $annotated, not in it: [llength $missing] ([lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 9])"

report_power
set power [sta::design_power [sta::cmd_scene]]
set out [open [setting OUT] w]
foreach group {total sequential combinational clock macro} first {0 4 8 12 16} {
  puts $out "$group [lrange $power $first [expr {$first + 3}]]"
}
close $out

# by unit, the first level of the original instance names
foreach inst [$block getInsts] {
  set name $original([$inst getId])
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  set leaf [get_cells -quiet [$inst getName]]
  if {$leaf eq "" || [get_property $leaf ref_name] eq ""} continue
  set total [lindex [sta::instance_power $leaf [sta::cmd_scene]] 3]
  if {![info exists units($unit)]} { set units($unit) 0.0 }
  set units($unit) [expr {$units($unit) + $total}]
}
set out [open [file rootname [setting OUT]]_units.txt w]
foreach unit [lsort [array names units]] { puts $out "$unit $units($unit)" }
close $out
