# The tree builder drives a small tree (the TAP's registers, a clock gate's
# branch) from one buffer even beyond the kit's fanout limit of 8. Such a
# driver gets a stage below it that splits its loads, by position, into
# groups of at most 8, so that every load of the net gains the same stage.

set block [ord::get_db_block]
set max_fanout 8

proc clock_nets {block} {
  set nets {}
  set pending {}
  foreach port {pix_clk ring_clk tck} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|slgcp|mux2)_} $master]} continue
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  return [dict values $nets]
}

set split 0
foreach net [clock_nets $block] {
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength $loads] <= $max_fanout || $driver eq ""} continue

  set master [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $master]} { set master sg13g2_buf_4 }
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set loads [lsort -integer -index 0 $loads]
  set size [expr {double([llength $loads]) / $groups}]
  puts "clock fanout: [$net getName] drives [llength $loads] loads, split into $groups by $master"
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {int(round($group * $size))}] [expr {int(round(($group + 1) * $size)) - 1}]]
    set name [$driver getName]_split_$group
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  incr split
}
puts "clock fanout: $split nets split"
global_connect
