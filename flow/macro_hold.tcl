# repair_timing -hold leaves some macro inputs under its margin: in run
# route_third u_line_0's A_DIN[22] stayed at 0.021 ns through two rounds
# with a margin of 0.06 ns. Once the repair has started, it reads the nets
# it has looked at with estimated parasitics in place of the extracted
# ones, and then sees that pin at 0.06 ns. The macro inputs under the margin
# are therefore listed before the repair, and each gets a delay cell of its
# own in front of the pin after it. A macro input has more than 5 ns of
# setup slack, so the cell costs no setup.

proc macro_hold_pins {margin} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -format end
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+) \(RM_IHPSG13_1P_512x64_c2_bm_bist\)\s} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc macro_hold_cells {pins} {
  set count 0
  foreach pin $pins {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
      -buffer_name hold_macro_$count -net_name hold_macro_net_$count
    incr count
  }
  puts "eco: $count delay cells at macro inputs"
}
