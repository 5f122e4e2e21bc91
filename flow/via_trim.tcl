# The macro grid's Metal5 straps reach out to the nearest TopMetal1 stripe
# of their net, past the macro's halo and over the rails of the rows beside
# it, where the rails' own Metal1 to TopMetal1 stacks stand. The two grids do
# not see each other, so their TopVia1 arrays overlap (TV1.a, TV1.b) and
# their Metal5 comes closer than 0.21 um (M5.b). Such a stack is taken out
# whole: its rail keeps the stacks at the other stripes of its net, 35 um
# apart.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round((0.31 + 0.21) * $dbu)}]

# Metal5 straps of both nets
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set stacks {}
    set vias {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      lappend vias $box
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match via5_6_*_440_* [$via getName]]} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < $y + $reach && $y2 > $y - $reach} {
          lappend stacks [list [$box xMin] [$box xMax] $y]
          break
        }
      }
    }
    set doomed {}
    foreach stack $stacks {
      lassign $stack x1 x2 y
      foreach box $vias {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && abs($center - $y) < $dbu / 2} {
          dict set doomed $box 1
        }
      }
      incr trimmed
    }
    foreach box [dict keys $doomed] {
      odb::dbSBox_destroy $box
    }
  }
}
puts "via trim: $trimmed rail stacks removed under Metal5 straps"

# Where a stripe overlaps a rail's end by less than the eight columns need
# (the VSS stripes at the west macros' edge, 4.36 um), pdngen leaves the
# stack's Metal5 pad without a cut above or below it. Such a pad is on no
# path to the taps, and the grid's connectivity check fails on it.
set pads {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" || [$box getDY] >= $dbu} continue
      lappend pads [list $box $net_name]
    }
  }
}
set orphans 0
foreach entry $pads {
  lassign $entry pad net_name
  set touched 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box yMax] < [$pad yMin] || [$box yMin] > [$pad yMax]
          || [$box xMax] < [$pad xMin] || [$box xMin] > [$pad xMax]} continue
      set touched 1
      break
    }
    if {$touched} break
  }
  if {!$touched} {
    odb::dbSBox_destroy $pad
    incr orphans
  }
}
puts "via trim: $orphans Metal5 pads without a cut removed"
