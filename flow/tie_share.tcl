# The floorplan gives every tied pin a tie cell of its own (8,697 in run
# signoff_r9, most of them on the reset pins of reset-less flip-flops and on
# the macros' mask and delay pins). Once placed, the loads of each kind are
# gathered into groups of at most the kit's fanout limit of 8, each within
# tie_reach of its first load, and each group gets one tie cell at its
# centroid. The reset-less flip-flops of one register sit among those of
# others, so a reach of four rows (15 um) found two loads a tie on average;
# eight rows (30 um) find five, and keep a tie net under about 40 um from tie
# to load, as short as an ordinary local net.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_reach [expr {30 * $dbu}]
set tie_limit 8

set before 0
set after 0
foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set cell [[ord::get_db] findMaster $master]

  # loads of every tie net that reaches no port
  set ties {}
  set points {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $cell} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend points [list $x $y $iterm [expr {$y / $tie_reach}]]
    }
  }
  incr before [llength $ties]

  # strips of one reach, walked bottom to top and left to right
  set points [lsort -integer -index 3 [lsort -integer -index 0 $points]]
  array unset buckets
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x y
    lappend buckets([expr {$x / $tie_reach}],[expr {$y / $tie_reach}]) $index
  }

  set taken [lrepeat [llength $points] 0]
  set groups 0
  for {set seed 0} {$seed < [llength $points]} {incr seed} {
    if {[lindex $taken $seed]} continue
    lassign [lindex $points $seed] seed_x seed_y
    set near {}
    set column [expr {$seed_x / $tie_reach}]
    set row [expr {$seed_y / $tie_reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {![info exists buckets($key)]} continue
        foreach index $buckets($key) {
          if {$index == $seed || [lindex $taken $index]} continue
          lassign [lindex $points $index] x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $tie_reach} { lappend near [list $distance $index] }
        }
      }
    }
    set members [list $seed]
    foreach candidate [lsort -integer -index 0 $near] {
      if {[llength $members] >= $tie_limit} break
      lappend members [lindex $candidate 1]
    }

    set name tie_[string range $master 10 end]_$groups
    set tie [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $port] connect $net
    set sum_x 0
    set sum_y 0
    foreach index $members {
      lset taken $index 1
      lassign [lindex $points $index] x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $tie setPlacementStatus PLACED
    incr groups
  }
  incr after $groups

  foreach inst $ties {
    set net [[$inst findITerm $port] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
}
puts "tie cells: $before shared as $after"
global_connect
