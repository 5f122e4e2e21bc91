# The delay chains that level the TAP's registers and the ring tree with the
# pixel tree on tck in scan shift are sized after the tree on placement
# parasitics, which put the pixel tree's mean 0.5 ns later than extraction
# of the routed block does. Here each chain is trimmed, or lengthened, by
# whole buffers against the extracted tree at the slow corner, and the nets
# that changed are routed again.

set work $::env(ECO_WORK)
file mkdir $work

source $::env(PROJECT_ROOT)/flow/corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $work/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
source $platform/setRC.tcl

source $::env(PROJECT_ROOT)/flow/clock_chain.tcl
find_clock_pins

# slow-corner arrival of tck at a pin, in ns
proc slow_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] tck] {
    if {[string match *slow* $corner]} { return [expr {$time * 1e9}] }
  }
  error "clock trim: no slow tck arrival at $pin"
}

set target [lindex [mean_latency u_pix_clk_mux/u_cell tck] 0]
set changes {}
foreach {label root load} {tck_tap tck_tap tck_tap/A ring_clk_test u_ring_clk_mux/u_cell u_ring_clk_mux/u_cell/A1} {
  set chain [lsort -dictionary [lmap cell [get_cells -quiet ${label}_delay_*] {get_full_name $cell}]]
  set mean [lindex [mean_latency $root tck] 0]
  if {[llength $chain]} {
    set stage [expr {([slow_arrival $load] - [slow_arrival [lindex $chain 0]/A]) / [llength $chain]}]
  } else {
    set stage 0.12
  }
  set count [expr {int(floor(($target - $mean) / $stage + 0.5))}]
  if {$count < -[llength $chain]} { set count [expr {-[llength $chain]}] }
  puts [format "clock trim %s: mean %.3f ns against %.3f ns, %d buffers of %.3f ns, %+d" \
          $label $mean $target [llength $chain] $stage $count]
  if {$count != 0} { lappend changes $label $load $count }
}

if {![llength $changes]} {
  puts "clock trim: nothing to change"
  file copy -force $::env(ODB) $::env(OUT)
  exit
}

source $::env(PROJECT_ROOT)/flow/eco_route.tcl
eco_open
foreach {label load count} $changes {
  if {$count > 0} {
    delay_root $load ${label}_delay $count
  } else {
    undelay_root ${label}_delay [expr {-$count}]
  }
}
eco_close $work
write_db $::env(OUT)
