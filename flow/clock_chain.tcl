# Branch latencies and the delay chains that level them, shared by the
# balance after the tree (placement parasitics) and the trim on the routed
# block (extracted parasitics).

source /opt/signoff/sdc.tcl
set ::delay_cell sg13g2_buf_4

# register and macro clock pins as the timer sees them
proc find_clock_pins {} {
  array unset ::clock_pin
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set ::clock_pin([sta::sta_to_db_pin $pin]) $pin
  }
}

proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# mean latency in ns of every clock pin below the root cell, as
# {slow fast}
proc mean_latency {root clock} {
  set net [[[ord::get_db_block] findInst $root] getFirstOutput]
  sta::worst_slack_cmd max
  set times(slow) {}
  set times(fast) {}
  foreach iterm [clock_sinks [$net getNet]] {
    if {![info exists ::clock_pin($iterm)]} continue
    set vertex [lindex [$::clock_pin($iterm) vertices] 0]
    set latencies [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $latencies $clock]} continue
    dict for {corner time} [dict get $latencies $clock] {
      foreach role {slow fast} {
        if {[string match *$role* $corner]} { lappend times($role) $time }
      }
    }
  }
  set means {}
  foreach role {slow fast} {
    if {![llength $times($role)]} { error "no $role $clock latency below $root" }
    lappend means [expr {[tcl::mathop::+ {*}$times($role)] / [llength $times($role)] * 1e9}]
  }
  return $means
}

proc delay_root {load name count} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $load]]
  lassign [$iterm getAvgXY] found x y
  set first [llength [get_cells -quiet ${name}_*]]
  for {set i $first} {$i < $first + $count} {incr i} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] ${name}_$i]
    set output [odb::dbNet_create $block ${name}_${i}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc undelay_root {name count} {
  set block [ord::get_db_block]
  set chain [lsort -dictionary [lmap cell [get_cells -quiet ${name}_*] {get_full_name $cell}]]
  foreach inst_name [lrange $chain end-[expr {$count - 1}] end] {
    set buffer [$block findInst $inst_name]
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
}

