# usage: SIDE=block|model CORNER=NAME MODE=func|shift VIEWS=FOLDER WORK=FOLDER
#        sta -no_init -exit scripts/check_views_ports.tcl
# Writes the setup and hold slack of every port and edge to WORK/MODE_CORNER_SIDE.txt,
# from the hand-off netlist and SPEF (block) or from the Liberty model (model),
# both under the mode's hand-off SDC of the corner.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/check_views_annotation.tcl
set side $::env(SIDE)
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set work $::env(WORK)
set macro_cell RM_IHPSG13_1P_512x64_c2_bm_bist
file mkdir $work

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

# libraries of this corner alone
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
                            fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $libs/sg13g2_sram/lib/${macro_cell}_$macro_corner.lib

# ports of the hand-off netlist
set netlist $views/verilog/mozarkite_xic.v
set stream [open $netlist]
set header ""
while {[gets $stream line] >= 0 && ![regexp {^\s*wire\s} $line]} { append header $line "\n" }
close $stream
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $header]
if {![llength $declarations]} { fail "no port declarations in $netlist" }

# the block, or the model in a module of the same ports
if {$side eq "block"} {
  read_verilog $netlist
  link_design mozarkite_xic
  # The netlist escapes the '/' in flat names, so the SPEF is read with its
  # own divider and matches them.
  set spef $views/spef/$corner.spef
  read_spef $spef
  if {![require_parasitics "ports $mode $corner"]} { fail "nets without parasitics in $spef" }
} else {
  read_liberty $views/lib/mozarkite_xic_${mode}_$corner.lib
  set names {}
  set lines {}
  foreach {match direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
  }
  set wrapper $work/wrapper.v
  set sink [open $wrapper w]
  puts $sink "module mozarkite_xic_wrapper ([join $names {, }]);"
  puts $sink [join $lines "\n"]
  puts $sink "  mozarkite_xic u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $sink "endmodule"
  close $sink
  read_verilog $wrapper
  link_design mozarkite_xic_wrapper
}
if {[llength [sta::scenes]] != 1} { fail "[llength [sta::scenes]] analysis corners in the session of $corner" }

# First the constraints under which the model was written, with no driving
# cell and no derate (write_timing_model sets derates aside), then the
# hand-off SDC as it stands.
set sdc $views/sdc/${mode}_$corner.sdc
set stream [open $sdc]
set plain [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*(set_driving_cell|set_timing_derate)\s}]
close $stream
set plain_sdc $work/${mode}_${corner}_$side.sdc
set sink [open $plain_sdc w]
puts $sink [join $plain "\n"]
close $sink
set ::clock_tree_built 1

set result $work/${mode}_${corner}_$side.txt
set sink [open $result w]
foreach {condition constraints} [list model $plain_sdc handoff $sdc] {
  read_sdc $constraints
  foreach {match direction range name} $declarations {
    foreach port [get_ports $name] {
      set pin [sta::get_port_pin $port]
      if {[sta::is_clock_src $pin]} continue

      # An unconnected input reads a slack of minus its arrival, so it is given none.
      set connected 0
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        if {[$pins next] ne $pin} { incr connected }
      }
      $pins finish
      set slacks {}
      foreach delay {max min} {
        foreach edge {rise fall} {
          set slack [get_property $port slack_${delay}_$edge]
          set timed [expr {$connected && [string is double -strict $slack] && abs($slack) < 1e6}]
          lappend slacks [expr {$timed ? [format %.4f $slack] : "none"}]
        }
      }
      puts $sink "[get_full_name $port] $direction $condition [join $slacks]"
    }
  }
}
close $sink
puts "VIEWS ports $side $mode $corner written to $result"
