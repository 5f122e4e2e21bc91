# Repair keeps data slews only under the kit's 2.5 ns limit, so wide nets
# of the settings registers reached 1.5 ns at the slow corner, and the worst
# functional path of run signoff_r9 spent 2.4 ns of its 8.69 ns in two such
# drivers (u_lag_removal/decay[2] and the buf_2 after it). Drivers of data
# nets over 0.75 ns at the slow corner are swapped here for the next size of
# the same function, twice at most, ahead of timing repair.

set slew_target 0.75

proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet */${stem}*] {
    set name [get_name $cell]
    if {![regexp "^${stem}(\\d+)\$" $name -> other] || $other <= $size} continue
    if {[get_property $cell dont_use] || $name in $::env(DONT_USE_CELLS)} continue
    if {$best eq "" || $other < [lindex $best 1]} { set best [list $name $other] }
  }
  return [lindex $best 0]
}

foreach pass {1 2} {
  estimate_parasitics -placement
  set swapped 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [llength [get_property $pin clocks]]} continue
    if {[get_property $pin slew_max] <= $slew_target} continue
    set bigger [next_size [$master getName]]
    if {$bigger eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    incr swapped
  }
  puts "slew sizing pass $pass: $swapped drivers over $slew_target ns swapped"
}

estimate_parasitics -placement
