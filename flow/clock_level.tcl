# The tree builder levels the pixel tree's branches on placement
# parasitics, with chains of delay buffers (delaybuf_*) that it adds where a
# branch reads early. On the routed block some of those branches read late
# instead: in run signoff_r14 four of them, 0.42 ns at the slow corner, sat
# on the branch to the copy of the lag settings clock gate, whose 500 um wire
# to the copy the estimate had put at 162 fF against 383 fF extracted, and
# the copy's registers arrived 0.18 ns after every other register.
#
# Here, against the extracted block at the slow corner in the functional
# mode, delay buffers are taken out one at a time, each time the one whose
# removal narrows the spread of register and macro arrivals (latest minus
# earliest, as the clock check measures it) the most. A buffer's removal
# moves every register below it earlier by the buffer's stage delay, read as
# the arrival at its output less that at its input. The removals stop when
# none narrows the spread by 5 ps or more. The nets that changed are routed
# again, and the steps after this one read a new extraction.

set work $::env(ECO_WORK)
file mkdir $work

source $::env(PROJECT_ROOT)/flow/corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $work/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
# arrivals without the derates, as the clock check takes them
unset_timing_derate
sta::worst_slack_cmd max

set block [ord::get_db_block]
set clock pix_clk

# the latest arrival at a pin, which with both corners loaded is the slow one
proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} { error "clock level: no arrival at [get_full_name $pin]" }
  return $time
}

# every register and macro clock pin of the clock, with its arrival and the
# delay buffers above it
set pins [all_registers -clock_pins -edge_triggered]
foreach inst [get_cells -quiet -filter "ref_name == $sram"] {
  lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
}
set sinks {}
foreach pin [lsort -unique $pins] {
  if {[lsearch -exact [lmap found [get_property $pin clocks] {get_property $found name}] $clock] < 0} continue
  set arrival($pin) [late_arrival $pin]
  set above($pin) {}
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} { lappend above($pin) [$inst getName] }
    set iterm "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq "NULL"} break
  }
  lappend sinks $pin
}
if {![llength $sinks]} { error "clock level: no $clock registers" }

set candidates {}
foreach pin $sinks {
  foreach name $above($pin) {
    if {![info exists below($name)]} { lappend candidates $name }
    lappend below($name) $pin
  }
}
foreach name $candidates {
  set stage($name) [expr {[late_arrival [get_pins $name/X]] - [late_arrival [get_pins $name/A]]}]
}

proc spread {sinks} {
  set times [lmap pin $sinks {set ::arrival($pin)}]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

set current [spread $sinks]
puts [format "clock level: %s spread %.3f ns over %d pins, %d delay buffers above them" \
        $clock $current [llength $sinks] [llength $candidates]]
set removed {}
while 1 {
  set best {}
  foreach name $candidates {
    if {$name in $removed} continue
    foreach pin $below($name) { set saved($pin) $arrival($pin); set arrival($pin) [expr {$arrival($pin) - $stage($name)}] }
    set trial [spread $sinks]
    foreach pin $below($name) { set arrival($pin) $saved($pin) }
    if {![llength $best] || $trial < [lindex $best 1]} { set best [list $name $trial] }
  }
  if {![llength $best] || $current - [lindex $best 1] < 0.005} break
  lassign $best name trial
  foreach pin $below($name) { set arrival($pin) [expr {$arrival($pin) - $stage($name)}] }
  puts [format "clock level: %s out, stage %.3f ns over %d pins, spread %.3f to %.3f ns" \
          $name $stage($name) [llength $below($name)] $current $trial]
  set current $trial
  lappend removed $name
}

if {![llength $removed]} {
  puts "clock level: nothing to change"
  file copy -force $::env(ODB) $::env(OUT)
  exit
}

source $::env(PROJECT_ROOT)/flow/eco_route.tcl
eco_open
foreach name $removed {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts [format "clock level: %d delay buffers taken out, spread %.3f ns predicted" [llength $removed] $current]
eco_close $work
write_db $::env(OUT)
