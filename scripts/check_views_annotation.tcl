# Every driver must carry parasitics after read_spef. A driver whose net holds
# no other pin has no wire to extract (a dummy clock load, an unread port), so
# it is listed and let pass.
proc require_parasitics {label} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  set counts {}
  set section ""
  set drivers {unannotated {} partial {}}
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend drivers $section $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } else {
      error "$label: unparsed line of the annotation report: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]
        || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
      error "$label: the annotation report does not list its $section drivers"
    }
  }

  set unloaded {}
  set missing {}
  foreach name [dict get $drivers unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "$label: driver $name of the annotation report is not in the netlist" }
    set others 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[$connected next] ne $pin} { incr others }
    }
    $connected finish
    if {$others > 0} { lappend missing $name } else { lappend unloaded $name }
  }
  foreach name $unloaded { puts "PARASITICS $label no load, nothing to extract: $name" }
  foreach name $missing { puts "PARASITICS $label missing: $name" }
  foreach name [dict get $drivers partial] { puts "PARASITICS $label partial: $name" }

  set faults [expr {[llength $missing] + [llength [dict get $drivers partial]]}]
  if {$faults} {
    puts "PARASITICS $label FAIL: [llength $missing] driven nets without parasitics,\
          [llength [dict get $drivers partial]] with some loads missing"
    return 0
  }
  puts "PARASITICS $label PASS: every driven net annotated, [llength $unloaded] drivers without a load"
  return 1
}
