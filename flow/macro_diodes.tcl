# Antenna diodes at the SRAMs' edges. check_antennas reads an SRAM pin as the
# technology LEF describes it, but the GDS holds the macro's own wire behind
# each pin, and a driver inside the macro joins its net only from the metal
# that reaches its diffusion. An SRAM input's own wire takes up to 41% of the
# ratio before the top adds any (Ant.b, 200, in the kit's antenna rules), and
# the gates that an A_DOUT pin drives can stay unjoined to any diffusion up to
# Metal4. So every SRAM input has a diode on its net within macro_diode_radius
# of the pin, and every gate that an SRAM output drives has one within that
# distance of the gate's cell. The stricter antenna deck on the GDS
# (scripts/antenna_strict.sh) checks the result.
#
# Sourced as the flow's PRE_GLOBAL_ROUTE_TCL, where it places the diodes and
# legalizes them before the first global route; the eco stage's last step
# (flow/antenna_wire.tcl) calls macro_diodes again, for the nets that its
# hold buffers split.

# A new diode is made before global routing where none lies within
# macro_diode_reach of the pin or gate. Legalization then takes the pins'
# diodes out of the macro's halo (10 um, where no row runs) to the nearest
# free sites, so the layout's own account (macro_diode_report) and the eco
# stage's top-up allow macro_diode_radius.
set ::macro_diode_reach 15.0
set ::macro_diode_radius 50.0

# the diodes already on a net, as cell centres
proc net_diodes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set box [$inst getBBox]
    lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $found
}

proc diode_within {diodes x y reach} {
  foreach diode $diodes {
    lassign $diode dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} { return 1 }
  }
  return 0
}

# Every place that wants a diode: each SRAM input pin, and each gate that an
# SRAM output drives, as {net px py name x y}, with px, py the point served
# and x, y where a new diode goes before legalization. An input pin's diode
# goes in the row against the macro's edge that holds the pin, for
# legalization to take to the nearest free site; a gate's diode on the
# gate's cell.
proc macro_diode_places {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set height [expr {round(3.78 * $dbu)}]
  set places {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$py - [$macro yMin] < [$macro yMax] - $py} {
          set y [expr {[$macro yMin] - $height}]
        } else {
          set y [expr {[$macro yMax]}]
        }
        lappend places [list $net $px $py "[$inst getName]/[[$iterm getMTerm] getName]" \
          [expr {$px - round(0.68 * $dbu)}] $y]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if {![$sink isInputSignal]} continue
          set master [$cell getMaster]
          if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
          set box [$cell getBBox]
          lappend places [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] "[$cell getName]/[[$sink getMTerm] getName]" \
            [$box xMin] [$box yMin]]
        }
      }
    }
  }
  return $places
}

# the places with no diode within reach (um)
proc macro_diode_needs {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set needs {}
  foreach place [macro_diode_places] {
    lassign $place net px py
    if {![diode_within [net_diodes $net] $px $py $reach]} { lappend needs $place }
  }
  return $needs
}

# Creates the diodes missing within reach (um), PLACED at their wanted spots
# for the caller's detailed_placement. A need whose net already got a diode
# within reach in this call is skipped (pins of one net side by side).
# Returns the number created.
proc macro_diodes {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "macro_diodes: no sg13g2_antennanp" }
  set number 0
  set created 0
  foreach need [macro_diode_needs $reach_um] {
    lassign $need net px py name x y
    if {[diode_within [net_diodes $net] $px $py $reach]} continue
    while {[$block findInst ANTENNA_MACRO_$number] ne "NULL"} { incr number }
    set inst [odb::dbInst_create $block $master ANTENNA_MACRO_$number]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr created
  }
  global_connect
  puts "macro_diodes: $created diodes created"
  return $created
}

# Prints the largest distance from an SRAM input or an SRAM-driven gate to
# the nearest diode on its net, and each place with none within the radius,
# and returns their number. The GDS check judges the result; this is the
# layout's own account of it.
proc macro_diode_report {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  set places 0
  set missing {}
  foreach place [macro_diode_places] {
    lassign $place net x y name
    set best ""
    foreach diode [net_diodes $net] {
      lassign $diode dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    incr places
    if {$best eq "" || $best > $::macro_diode_radius * $dbu} {
      lappend missing $name
    } elseif {$best > $worst} {
      set worst $best
    }
  }
  puts [format "macro_diodes: %d places, nearest diode at most %.1f um, %d without one within %.0f um" \
    $places [expr {$worst / double($dbu)}] [llength $missing] $::macro_diode_radius]
  foreach name $missing { puts "macro_diodes: no diode within $::macro_diode_radius um of $name" }
  return [llength $missing]
}

# as the flow's hook before global routing; flow/antenna_wire.tcl sets
# ::macro_diodes_procs_only and reads the procedures alone
if {![info exists ::macro_diodes_procs_only]} {
  source $::env(PROJECT_ROOT)/flow/buffer_padding.tcl
  macro_diodes $::macro_diode_reach
  detailed_placement
  # a second diode where legalization took the first beyond the radius
  if {[macro_diodes $::macro_diode_radius] > 0} { detailed_placement }
  check_placement
  macro_diode_report
}
