# The tree builder gives every leaf a buf_4 and every other level a buf_8.
# A leaf of the macro branches drives two to four macros far apart (about
# 170 fF, 180 ps of slew at the typical corner against the 150 ps bar), and
# a few trunks drive more than a buf_8 can at 110 ps. Each clock buffer is
# swapped up until its load is within what the next size drives at about
# 110 ps at the typical corner, which leaves room for the extracted wire.

set clock_load_limit {sg13g2_buf_4 90e-15 sg13g2_buf_8 180e-15}
set clock_size_up {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

estimate_parasitics -placement
set swapped {}
foreach sta_net [get_nets -hierarchical *] {
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {![dict exists $clock_load_limit $master]} continue
  set load [$sta_net capacitance [sta::cmd_scene] max]
  while {[dict exists $clock_load_limit $master] && $load > [dict get $clock_load_limit $master]} {
    set master [dict get $clock_size_up $master]
  }
  if {$master ne [[$driver getMaster] getName]} {
    $driver swapMaster [[ord::get_db] findMaster $master]
    lappend swapped "[$driver getName] $master [format %.0f [expr {$load * 1e15}]] fF"
  }
}
puts "clock sizing: [llength $swapped] buffers swapped up"
foreach line $swapped { puts "clock sizing: $line" }
