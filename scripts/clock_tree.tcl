# usage: ODB=DATABASE [SPEF=FILE] openroad -no_init -exit scripts/clock_tree.tcl
# A SPEF path that contains CORNER is read once for each corner, with the
# corner's full name in its place (slow_1p08V_125C, fast_1p32V_m40C), as the
# sign-off parasitics are named. Without SPEF, parasitics are estimated from
# placement with the platform's layer RC.

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set max_insertion 3.0
set max_skew 0.6
set macro_early 0.2
set macro_cell RM_IHPSG13_1P_512x64_c2_bm_bist

proc fail {message} {
  puts "CLOCK-TREE FAIL: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database, set ODB"
}

# Each mode and corner runs in a session of its own, since constraints and
# Liberty cannot be unloaded; this session starts them and reads their lines.
if {![info exists ::env(CLOCK_MODE)]} {
  set results {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      if {[catch {exec openroad -no_init -threads 2 -exit [info script] 2>@1} output]} {
        puts $output
        fail "the $mode $corner session stopped"
      }
      set lines [lsearch -all -inline -regexp [split $output "\n"] {^(CLOCK|MACRO|SINKS) }]
      if {[llength [lsearch -all -inline $lines "CLOCK *"]] == 0} {
        puts $output
        fail "no clock figures from the $mode $corner session"
      }
      foreach line $lines {
        puts $line
        lappend results $line
      }
    }
  }

  set worst_insertion {0 ""}
  set worst_skew {0 ""}
  set misses {}
  foreach line $results {
    if {![string match "CLOCK *" $line]} continue
    lassign $line - mode corner clock - insertion - - skew
    set where "$clock $mode $corner"
    if {$insertion > [lindex $worst_insertion 0]} { set worst_insertion [list $insertion $where] }
    if {$skew > [lindex $worst_skew 0]} { set worst_skew [list $skew $where] }
    if {$insertion > $max_insertion} { lappend misses "insertion $insertion ns ($where)" }
    if {$skew > $max_skew} { lappend misses "skew $skew ns ($where)" }
  }
  # macro clock pins may lead the flip-flops by at most the plan's advance
  foreach line $results {
    if {![string match "MACRO *" $line]} continue
    lassign $line - mode corner clock
    set earliest [lindex $line 9]
    if {$earliest < -$macro_early} { lappend misses "macro clock $earliest ns against the flip-flops ($clock $mode $corner)" }
  }
  set figures "worst insertion [lindex $worst_insertion 0] ns ([lindex $worst_insertion 1]),\
worst skew [lindex $worst_skew 0] ns ([lindex $worst_skew 1]), limits $max_insertion and $max_skew ns"
  if {[llength $misses]} {
    puts "CLOCK-TREE FAIL: [join $misses {, }]; $figures"
    exit 1
  }
  puts "CLOCK-TREE PASS: $figures"
  exit 0
}

# one mode and corner
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {$corner eq "slow"} {
  read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $libs/sg13g2_sram/lib/${macro_cell}_slow_1p08V_125C.lib
} else {
  read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $libs/sg13g2_sram/lib/${macro_cell}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)

set ::env(PROJECT_ROOT) $root
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  read_spef [string map [list CORNER $corner_name] $::env(SPEF)]
} else {
  source $flow_home/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Arrivals are taken without the derates, which are a timing margin and not
# a property of the tree.
unset_timing_derate

# clock pins of flip-flops and macros
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_cell} continue
  lappend sinks [list $pin flop]
}
foreach inst [get_cells -quiet -filter "ref_name == $macro_cell"] {
  lappend sinks [list [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"] macro]
}
if {[llength $sinks] == 0} { fail "no flip-flop or macro clock pins in $::env(ODB)" }

set unclocked 0
foreach sink $sinks {
  lassign $sink pin kind
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  foreach clock $clocks {
    lappend arrivals([get_property $clock name],$kind) $arrival
  }
}
puts "SINKS $mode $corner [llength $sinks] clock pins, $unclocked without a clock"

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set names {}
foreach clock [all_clocks] { lappend names [get_property $clock name] }
foreach clock [lsort $names] {
  set flops [expr {[info exists arrivals($clock,flop)] ? $arrivals($clock,flop) : {}}]
  set macros [expr {[info exists arrivals($clock,macro)] ? $arrivals($clock,macro) : {}}]
  set all [concat $flops $macros]
  if {[llength $all] == 0} continue
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  puts [format "CLOCK %s %s %s insertion %.3f ns skew %.3f ns over %d flip-flops and %d macros" \
          $mode $corner $clock $insertion $skew [llength $flops] [llength $macros]]
  if {[llength $macros] && [llength $flops]} {
    set reference [mean $flops]
    set offsets {}
    foreach arrival $macros { lappend offsets [expr {$arrival - $reference}] }
    set earliest [tcl::mathfunc::min {*}$offsets]
    set note [expr {$earliest < -$macro_early ? "more than $macro_early ns early" : "within plan"}]
    puts [format "MACRO %s %s %s macro minus mean flip-flop arrival %.3f to %.3f ns, %s" \
            $mode $corner $clock $earliest [tcl::mathfunc::max {*}$offsets] $note]
  }
}
