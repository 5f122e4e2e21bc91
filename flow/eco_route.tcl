# Incremental routing around a change on the routed block. eco_open is
# called before the change, eco_close after it: the nets whose pins or cells
# changed lose their wires and are routed again, the rest keep theirs.

# pins and places of every signal net, to find the nets the change touches
proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Fill and decap cells make way for the new cells. Decap goes back in before
# detailed routing, where it keeps M1.b clean, and plain fill after it.
proc eco_open {} {
  set ::eco_before [net_state [ord::get_db_block]]
  remove_fillers
  source $::env(PROJECT_ROOT)/flow/fastroute.tcl
  global_route -start_incremental
}

proc eco_close {work} {
  set block [ord::get_db_block]
  detailed_placement
  check_placement
  source $::env(PROJECT_ROOT)/flow/decap.tcl

  global_route -end_incremental

  # Diodes go in on the global routes, with 30% margin on the ratio, since
  # each round after detailed routing costs another full pass of the router.
  repair_antennas -ratio_margin 30
  check_placement

  set changed 0
  dict for {name pins} [net_state $block] {
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "eco: $changed nets changed"

  set route_args [list -output_drc $work/route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
