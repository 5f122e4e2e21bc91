proc fail {message} {
  puts "power groups: $message"
  exit 1
}

# inputs
foreach name {LIBERTY ODB SPEF PORTS ACTIVITY SDC FIGURES OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(LIBERTY) $::env(ODB) $::env(SPEF) $::env(PORTS) $::env(ACTIVITY) $::env(SDC) $::env(FIGURES)] {
  if {![file isfile $file] || [file size $file] == 0} { fail "missing input $file" }
}

foreach file $::env(LIBERTY) { read_liberty $file }
read_db $::env(ODB)
set block [ord::get_db_block]

# The extractor writes flat names that keep their slashes and takes another
# character as the divider, so the SPEF is read with the divider from its
# own header.
set spef [open $::env(SPEF)]
set divider /
while {[gets $spef line] >= 0 && ![string match *NAME_MAP* $line]} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $spef
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)
# the activity file keeps its figures in sign-off's namespace
namespace eval ::so {}
source $::env(ACTIVITY)

# power of every leaf instance, before any clock is defined, as sign-off takes it
set scene [sta::cmd_scene]
set design_total [expr {[lindex [sta::design_power $scene] 3] * 1e3}]
set leaves 0
set instance_total 0.0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set power($db_inst) [sta::instance_power $inst $scene]
  set instance_total [expr {$instance_total + [tcl::mathop::+ {*}[lrange $power($db_inst) 0 2]] * 1e3}]
  incr leaves
}
set placed [llength [$block getInsts]]
if {$leaves != $placed} { fail "$leaves instances in the timer and $placed in the database" }

# cell kinds
proc cell_kind {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} { return [dict get $::kinds $name] }
  set cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {![llength $cell]} {
    set kind unknown
  } elseif {[regexp {^sg13g2_s?lgcp_} $name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
    set kind tie
  } elseif {[regexp {^sg13g2_mux2_} $name]} {
    set kind mux
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict set ::kinds $name $kind
  return $kind
}
set ::kinds {}

# clock ports
set ::clock_tree_built 1
source $::env(SDC)
set ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] { lappend ports [get_full_name $source] }
}
if {![llength $ports]} { fail "$::env(SDC) defines no clock on a port" }

# clock network
# The tree is walked from the clock ports through buffers, inverters,
# clock gates and the clock multiplexers down to the clock pins of
# registers and macros. A clock net that reaches any other pin, antenna
# diodes aside, stops the run, since that cell's power could not be placed
# in a group.
set clock_nets {}
set clock_cells {}
set pending {}
foreach port [lsort -unique $ports] {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} { fail "clock port $port is not connected" }
  lappend pending $net
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets $net]} continue
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "buffer" || ($kind eq "gate" && $pin eq "CLK") || ($kind eq "mux" && $pin in {A0 A1})} {
      dict set clock_cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } elseif {$kind eq "physical"} {
      # antenna diodes on clock nets draw nothing of their own
      continue
    } elseif {!($kind in {register macro} && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
      fail "clock net [$net getName] reaches [$inst getName]/$pin ([[$inst getMaster] getName])"
    }
  }
}

# groups
# Buffers and delay cells carry the names that the resizer gives them in
# repair_design, repair_timing and hold repair, or the hold_macro names of
# the macro hold cells. Scan port buffers and synthesised buffers stay with
# the logic.
set repair {^(rebuffer|split|hold|hold_macro_|place|input|output|fanout|wire|max_cap|max_length|load_slew)[0-9]+$}
set groups {
  macros macros
  clock_buffers {clock buffers}
  clock_gates {clock gates}
  clock_nets {clock nets}
  registers flip-flops
  logic {combinational logic}
  repair {repair and hold buffers}
  ties ties
  physical {fill, decap, antenna, tap}
}
foreach group [dict keys $groups] {
  foreach field {count internal switching leakage} { set sum($group,$field) 0 }
}
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  if {$kind eq "macro"} {
    set group macros
  } elseif {$kind eq "physical"} {
    set group physical
  } elseif {$kind eq "gate"} {
    set group clock_gates
  } elseif {[dict exists $clock_cells $inst]} {
    set group clock_buffers
  } elseif {$kind eq "register"} {
    set group registers
  } elseif {$kind eq "tie"} {
    set group ties
  } elseif {$kind eq "buffer" && [regexp $repair [lindex [split [$inst getName] /] end]]} {
    set group repair
  } elseif {$kind in {buffer mux logic}} {
    set group logic
  } else {
    fail "[$inst getName] ([[$inst getMaster] getName]) falls in no group"
  }
  if {![info exists power($inst)]} { fail "no power for [$inst getName]" }
  lassign $power($inst) internal switching leakage
  incr sum($group,count)
  set sum($group,internal) [expr {$sum($group,internal) + $internal * 1e3}]
  set sum($group,leakage) [expr {$sum($group,leakage) + $leakage * 1e3}]

  # The switching power of a clock net goes to the net, whatever drives it.
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $clock_nets [$iterm getNet]]} { set drives_clock 1 }
  }
  if {$drives_clock && $group ni {clock_buffers clock_gates}} {
    fail "[$inst getName] ([[$inst getMaster] getName]) drives a clock net from outside the tree"
  }
  set target [expr {$drives_clock ? "clock_nets" : $group}]
  set sum($target,switching) [expr {$sum($target,switching) + $switching * 1e3}]
}

# table
proc row {args} { format "%-26s  %9s  %9s  %9s  %9s  %9s" {*}$args }
proc mw {value} { format %.3f [expr {abs($value) < 5e-4 ? 0.0 : $value}] }
set rule [row [string repeat = 26] {*}[lrepeat 5 [string repeat = 9]]]
set lines [list $rule [row Group Instances Internal Switching Leakage Total] [row "" "" (mW) (mW) (mW) (mW)] $rule]
foreach field {count internal switching leakage total} { set all($field) 0 }
dict for {group label} $groups {
  set total($group) [expr {$sum($group,internal) + $sum($group,switching) + $sum($group,leakage)}]
  lappend lines [row $label $sum($group,count) [mw $sum($group,internal)] [mw $sum($group,switching)] \
    [mw $sum($group,leakage)] [mw $total($group)]]
  foreach field {count internal switching leakage} { set all($field) [expr {$all($field) + $sum($group,$field)}] }
  set all(total) [expr {$all(total) + $total($group)}]
}
lappend lines [row total $all(count) [mw $all(internal)] [mw $all(switching)] [mw $all(leakage)] \
  [mw $all(total)]] $rule
lappend lines "" "The clock nets are [dict size $clock_nets] nets, driven by the clock buffers and gates" \
  "or by the clock ports. Their instances are counted in those groups."

# sign-off figures
set file [open $::env(FIGURES)]
set figures [read $file]
close $file
foreach key {power_mw clock_power_mw sequential_power_mw macro_power_mw combinational_power_mw} {
  if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $figures -> figure($key)]} { fail "$::env(FIGURES) has no $key" }
}
set mapped [dict create \
  clock_power_mw [list "clock buffers, gates and nets" [expr {$total(clock_buffers) + $total(clock_gates) + $total(clock_nets)}]] \
  sequential_power_mw [list flip-flops $total(registers)] \
  macro_power_mw [list macros $total(macros)] \
  combinational_power_mw [list "logic, repair, ties, fill and decap" \
    [expr {$total(logic) + $total(repair) + $total(ties) + $total(physical)}]] \
  power_mw [list total $all(total)]]
proc compare {args} { format "%-22s  %-36s  %9s  %9s" {*}$args }
set rule [compare [string repeat = 22] [string repeat = 36] [string repeat = 9] [string repeat = 9]]
lappend lines "" $rule [compare "Sign-off figure" Groups Sign-off Groups] [compare "" "" (mW) (mW)] $rule
dict for {key entry} $mapped {
  lassign $entry label value
  lappend lines [compare $key $label [mw $figure($key)] [mw $value]]
}
lappend lines $rule
puts [join $lines \n]

# checks
if {$all(count) != $leaves} { fail "the groups hold $all(count) of $leaves instances" }
if {abs($all(total) - $instance_total) > 1e-9 * $instance_total} {
  fail [format "the groups sum to %.6f mW and the instances to %.6f mW" $all(total) $instance_total]
}
# The timer adds up its design total in single precision, which leaves it
# about 1 uW from the same sum in double precision at this size.
if {abs($all(total) - $design_total) > 1e-4 * $design_total} {
  fail [format "the groups sum to %.6f mW and the timer's design total is %.6f mW" $all(total) $design_total]
}
file mkdir [file dirname $::env(OUT)]
set file [open $::env(OUT) w]
puts $file [join $lines \n]
close $file
puts [format "power groups: %d instances, %.3f mW, written to %s" $all(count) $all(total) $::env(OUT)]
