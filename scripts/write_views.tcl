# usage: ODB=DATABASE CORNER=NAME MODE=func|shift SDC=FILE [SPEF=FILE] [IDEAL_CLOCKS=1] VIEWS=FOLDER
#        openroad -no_init -exit scripts/write_views.tcl
# One corner and one mode a session, since a session with several corners
# gives every corner's model the slow clock-to-output. SDC must set no driving
# cell and no output load, because write_timing_model would count them into
# the arcs.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/check_views_annotation.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set macro_cell RM_IHPSG13_1P_512x64_c2_bm_bist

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
read_db $::env(ODB)

# one corner loaded
set libraries [lmap library [get_libs *] {$library name}]
if {[llength [sta::scenes]] != 1
    || [lsort $libraries] ne [lsort [list sg13g2_stdcell_$corner ${macro_cell}_$macro_corner]]} {
  fail "the session of $corner holds [llength [sta::scenes]] corners and the libraries [join $libraries {, }]"
}

# parasitics
# Sign-off writes a flat layout's names with '|' as divider, so the divider is
# taken from each file.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  if {![require_parasitics "$mode $corner"]} { fail "nets without parasitics in [file tail $::env(SPEF)]" }
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# constraints
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
set ::clock_tree_built [expr {!$ideal}]
set ::env(PROJECT_ROOT) $root
read_sdc $::env(SDC)

# mean register arrival of each clock, counted from its port
set arrivals {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  dict set arrivals $name [mean_clock_arrival $name]
  puts [format "ARRIVAL %s %s %s %.3f ns" $mode $corner $name [dict get $arrivals $name]]
}

# timing model
file mkdir $views/lib
write_timing_model -library_name mozarkite_xic_${mode}_$corner -cell_name mozarkite_xic \
  $views/lib/mozarkite_xic_${mode}_$corner.lib

# Port budgets of the mode for the chip. The budgets count from the mean clock
# arrival at the block's registers, so each is written as a number counted
# from the clock port: the arrival is added to an input delay and taken from
# an output delay, whose capture edge moves with it.
set source [open $root/constraints/$mode.sdc]
set lines [split [read $source] "\n"]
close $source
set budgets {}
set clock_of {}
foreach line $lines {
  if {[regexp {^source .*/sdc\.tcl$} $line]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    dict set clock_of $variable $clock
    lappend budgets "set $variable {-clock $clock}"
    continue
  }
  if {[regexp {^(set_(input|output)_delay \{\*\}\$(\w+) -(?:max|min)) ([-0-9.]+) (.*)$} $line -> head way variable delay tail]
      && [dict exists $clock_of $variable]} {
    set arrival [dict get $arrivals [dict get $clock_of $variable]]
    set sign [expr {$way eq "input" ? 1 : -1}]
    lappend budgets [format "%s %.3f %s" $head [expr {$delay + $sign * $arrival}] $tail]
    continue
  }
  if {[string match "*at_mean_arrival*" $line] || [regexp {\{\*\}\$(\w+)} $line -> variable]
      && [dict exists $clock_of $variable]} {
    fail "cannot write this budget as a number: $line"
  }
  lappend budgets $line
}
file mkdir $views/sdc
set sink [open $views/sdc/${mode}_$corner.sdc w]
puts $sink "# port delays count from the clock ports, with the mean register arrival at $corner"
foreach clock [dict keys $arrivals] {
  puts $sink [format "# %s %.3f ns" $clock [dict get $arrivals $clock]]
}
puts -nonewline $sink [join $budgets "\n"]
close $sink
puts "VIEWS $mode $corner written"
