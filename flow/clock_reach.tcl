# The tree builder sets a clock gate's branch points on a regular grid over
# the gate's registers. Where those registers stand on both sides of a macro
# row, the points fall inside the row and are legalized to its edge, so a leaf
# can stand several hundred um from the registers it drives. The lag removal
# settings gate drives registers in both logic bands; in run signoff_r11 six of
# its leaves stood 595 to 1,171 um from their farthest register, and 27 clock
# pins reached up to 402 ps of slew at the typical corner against 150 ps.
#
# Each clock net whose driver stands more than $reach um (Manhattan, pin to
# pin) from one of its register clock pins gets a repeater for those far
# registers: they are grouped by position, every group within $span um in x
# and in y and of at most 8 registers, and each group is driven by a new
# buffer at its centre. The leaf then drives one wire to each repeater. Leaves
# that drive macros are left alone: the macro branches are four macros a leaf
# by design (flow/clock_sizing.tcl). In signoff_r11 the farthest register
# leaf outside the lag settings tree stood 416 um away at 50 ps of slew, so
# a reach of 450 um takes in only the leaves that failed. The repeaters are
# sized to their loads by flow/clock_sizing.tcl, which runs next.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {450 * $dbu}]
set span [expr {150 * $dbu}]
set max_fanout 8

# groups of nearby loads: each load joins the first group whose box stays
# within the span in both directions, taken in order of x
proc reach_groups {loads span max_fanout} {
  set groups {}
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] x0 y0 x1 y1 members
      if {[llength $members] >= $max_fanout} continue
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 > $span || $ny1 - $ny0 > $span} continue
      lappend members $load
      lset groups $i [list $nx0 $ny0 $nx1 $ny1 $members]
      set placed 1
      break
    }
    if {!$placed} { lappend groups [list $x $y $x $y [list $load]] }
  }
  return $groups
}

set repeaters 0
foreach net [clock_nets $block] {
  set driver ""
  set far {}
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { set macro 1; break }
    if {[regexp {^sg13g2_(buf|inv|slgcp|mux2)_} [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} { lappend far [list $x $y $iterm] }
  }
  if {$macro || ![llength $far]} continue

  set index 0
  foreach group [reach_groups $far $span $max_fanout] {
    set members [lindex $group 4]
    set name [[$driver getInst] getName]_reach_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock reach: %s drives %d registers up to %.0f um away, repeater %s at (%.1f, %.1f) um" \
            [$net getName] [llength $members] \
            [expr {[tcl::mathfunc::max {*}[lmap m $members {expr {abs([lindex $m 0] - $dx) + abs([lindex $m 1] - $dy)}}]] / double($dbu)}] \
            $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
    incr repeaters
  }
}
puts "clock reach: $repeaters repeaters"
global_connect
