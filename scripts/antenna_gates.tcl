# Names the cell, its input pins and their nets at each gate that the strict
# antenna deck lists (points.txt of scripts/antenna_report.py), from the
# layout database.
#   ODB=... POINTS=... OUT=... openroad -no_init -exit scripts/antenna_gates.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {20 * $dbu}]
set grid [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
    for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
      dict lappend grid "$tx,$ty" $inst
    }
  }
}
set stream [open $::env(POINTS)]
set out [open $::env(OUT) w]
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} continue
  lassign $line x y verdict layer ratio
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set key "[expr {$px / $tile}],[expr {$py / $tile}]"
  set named "no cell"
  if {[dict exists $grid $key]} {
    foreach inst [dict get $grid $key] {
      set box [$inst getBBox]
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
      set pins {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
      set named "[$inst getName] ([[$inst getMaster] getName]) [join $pins { }]"
      break
    }
  }
  puts $out "$verdict $ratio on $layer at ($x $y): $named"
}
close $stream
close $out
