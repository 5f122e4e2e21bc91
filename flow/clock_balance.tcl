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

# The plan lets the macros lead the flip-flops of their band by up to
# 0.2 ns. The tree builder's delay buffers on the macro branch follow its own
# estimate of the register tree, which with buf_4 leaves left the macros
# 0.22 ns ahead at the slow corner, so each band's macro branch is delayed
# to a lead of about 0.1 ns.
proc macro_lead {root clock} {
  set net [[[[ord::get_db_block] findInst $root] getFirstOutput] getNet]
  sta::worst_slack_cmd max
  foreach kind {macro flop} { set times($kind) {} }
  foreach iterm [clock_sinks $net] {
    if {![info exists ::clock_pin($iterm)]} continue
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "flop"}]
    set vertex [lindex [$::clock_pin($iterm) vertices] 0]
    set latencies [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $latencies $clock]} continue
    dict for {corner time} [dict get $latencies $clock] {
      if {[string match *slow* $corner]} { lappend times($kind) $time }
    }
  }
  foreach kind {macro flop} {
    if {![llength $times($kind)]} { error "no $kind latency below $root" }
    set mean($kind) [expr {[tcl::mathop::+ {*}$times($kind)] / [llength $times($kind)] * 1e9}]
  }
  return [expr {$mean(flop) - $mean(macro)}]
}

foreach band {north south} {
  set root pix_clk_$band
  set branch ""
  foreach iterm [[[[[ord::get_db_block] findInst $root] getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    foreach sink [clock_sinks [[[$iterm getInst] getFirstOutput] getNet]] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        set branch [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        break
      }
    }
  }
  if {$branch eq ""} { error "no macro branch below $root" }
  estimate_parasitics -placement
  set lead [macro_lead $root pix_clk]
  set count [expr {int(floor(($lead - 0.1) / 0.12 + 0.5))}]
  puts [format "clock balance macros %s: %.3f ns ahead at slow, %+d buffers at %s" $band $lead [expr {max($count, 0)}] $branch]
  if {$count > 0} { delay_root $branch macro_${band}_delay $count }
}
estimate_parasitics -placement
foreach band {north south} {
  puts [format "clock balance macros %s: %.3f ns ahead at slow" $band [macro_lead pix_clk_$band pix_clk]]
}
