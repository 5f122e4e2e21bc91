# Branches of the built tree that the tree builder does not balance against
# each other are levelled here by their mean latency at the slow corner: the
# two band branches and the clock gates' branch of pix_clk, then, on tck in
# scan shift, the TAP's registers and the ring tree against the pixel tree.
# Each is delayed at its root by a chain of buffers, which track the tree's
# own buffers across corners better than delay cells would. The chains are
# trimmed again on the routed block (flow/clock_trim.tcl).

source $::env(PROJECT_ROOT)/flow/clock_chain.tcl

# Bring each branch to the target's mean at the slow corner, where the
# insertion delay binds, in two passes: the first guesses the chain from one
# stage's delay, the second corrects by what the first measured. The chains
# run faster than the tree at the fast corner, which costs skew there only.
proc level {clock target_root branches} {
  set stage 0.12
  foreach pass {1 2} {
    estimate_parasitics -placement
    set target [mean_latency $target_root $clock]
    foreach {label root load} $branches {
      set mean [mean_latency $root $clock]
      set count [expr {int(floor(([lindex $target 0] - [lindex $mean 0]) / $stage + 0.5))}]
      puts [format "clock balance %s pass %d: %s %.3f and %.3f ns against %.3f and %.3f ns, %+d buffers" \
              $clock $pass $label {*}$mean {*}$target $count]
      if {$count > 0} {
        delay_root $load ${label}_delay $count
      } elseif {$count < 0} {
        undelay_root ${label}_delay [expr {-$count}]
      }
      if {$pass == 1 && $count > 0 && ![info exists measured]} {
        set measured [list $root $count [lindex $mean 0]]
      }
    }
    if {[info exists measured]} {
      lassign $measured root count before
      estimate_parasitics -placement
      set stage [expr {max(([lindex [mean_latency $root $clock] 0] - $before) / $count, 0.02)}]
      unset measured
    }
  }
  estimate_parasitics -placement
}

find_clock_pins

# pix_clk: the later of the two bands leads
set north [lindex [mean_latency pix_clk_north pix_clk] 0]
set south [lindex [mean_latency pix_clk_south pix_clk] 0]
set lead [expr {$north >= $south ? "north" : "south"}]
set other [expr {$lead eq "north" ? "south" : "north"}]
level pix_clk pix_clk_$lead [list pix_clk_$other pix_clk_$other pix_clk_$other/A \
                                  pix_clk_gates pix_clk_gates pix_clk_gates/A]

# tck in scan shift: the pixel tree leads
level tck u_pix_clk_mux/u_cell {tck_tap tck_tap tck_tap/A ring_clk_test u_ring_clk_mux/u_cell u_ring_clk_mux/u_cell/A1}
