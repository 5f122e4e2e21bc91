set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches $pattern"
}

proc pin_point {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Root cells are netlist cells, not timing buffers, because the tree builder
# leaves alone a net that one of its own timing buffers already drives.
proc root_buffer {name net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# western gap of macro rows B and C, at the line where the two rows meet
set west [macro_box u_state_lo_0/*]
set east [macro_box u_state_lo_1/*]
set root_x [expr {([$west xMax] + [$east xMin]) / 2 - 5 * $dbu}]
set joint_y [$west yMin]
puts [format "clock roots at (%.2f, %.2f) um" [expr {$root_x / double($dbu)}] [expr {$joint_y / double($dbu)}]]

# pixel clock multiplexer
set mux [$block findInst u_pix_clk_mux/u_cell]
$mux setLocation $root_x $joint_y
$mux setPlacementStatus PLACED

# pix_clk from its west pin in band N to the multiplexer: a buffer at the pin
# and a repeater halfway along the route, east through the band and south
# into the gap
lassign [pin_point pix_clk] pin_x pin_y
set length [expr {($root_x - $pin_x) + ($pin_y - $joint_y)}]
set half [expr {$length / 2.0}]
if {$half <= $root_x - $pin_x} {
  set repeater [list [expr {$pin_x + $half}] $pin_y]
} else {
  set repeater [list $root_x [expr {$pin_y - ($half - ($root_x - $pin_x))}]]
}
set core_x [[$block getCoreArea] xMin]
set pin_net [[$block findBTerm pix_clk] getNet]
set net [root_buffer pix_clk_pin $pin_net [input_loads $pin_net] [expr {$core_x + 2 * $dbu}] $pin_y]
root_buffer pix_clk_repeater $net [input_loads $net] {*}$repeater

# tck from its south pin: one branch to the TAP's registers, one to the
# ring clock multiplexer and one, with a repeater halfway, to the pixel
# clock multiplexer. The first net gets no tree, so that the TAP's branch
# can be delayed to the multiplexed trees after they are built.
lassign [pin_point tck] pin_x pin_y
set core_y [[$block getCoreArea] yMin]
set tck_net [[$block findBTerm tck] getNet]
set tck_root [root_buffer tck_pin $tck_net [input_loads $tck_net] $pin_x [expr {$core_y + 2 * $dbu}]]
set tap_loads {}
foreach iterm [input_loads $tck_root] {
  set inst [$iterm getInst]
  if {$inst eq $mux} {
    set pixel_load $iterm
  } elseif {[$inst getName] ne "u_ring_clk_mux/u_cell"} {
    lappend tap_loads $iterm
  }
}
root_buffer tck_tap $tck_root $tap_loads $pin_x [expr {$core_y + 14 * $dbu}]
root_buffer tck_repeater $tck_root [list $pixel_load] \
  [expr {($pin_x + $root_x) / 2}] [expr {($core_y + $joint_y) / 2}]

# A clock gate of pix_clk whose registers stand in both logic bands gets a
# copy for the band that holds fewer of them. The tree builder spreads a
# gate's branch points over the box of its registers, which then spans the
# macro rows between the bands: in run signoff_r12 the lag settings gate
# stood in the south band, its north registers were reached by leaves
# beside the macro rows and repeaters 600 to 1,150 um on, and they arrived
# 0.44 ns after the mean of the tree. Each gate, the original and the copy,
# stands at the centre of its own band's registers and gets its own tree
# there; the copy shares the original's enable, test enable and clock, so
# the two gate the same cycles. Both are fed from the gates' root below.
proc band_split_gates {root_net joint_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    foreach band {north south} { set members($band) {} }
    foreach load [$gclk getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found x y
      lappend members([expr {$y >= $joint_y ? "north" : "south"}]) [list $x $y $load]
    }
    if {![llength $members(north)] || ![llength $members(south)]} continue
    set minor [expr {[llength $members(north)] < [llength $members(south)] ? "north" : "south"}]
    set major [expr {$minor eq "north" ? "south" : "north"}]
    set copy_name [string map {/ _} [$gate getName]]_$minor
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    foreach pin {GATE SCE CLK} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
    }
    set output [odb::dbNet_create $block [string map {/ _} [$gclk getName]]_$minor]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach member $members($minor) {
      set load [lindex $member 2]
      $load disconnect
      $load connect $output
    }
    foreach band [list $major $minor] inst [list $gate $copy] {
      set sum_x 0
      set sum_y 0
      foreach member $members($band) {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set x [expr {$sum_x / [llength $members($band)]}]
      set y [expr {$sum_y / [llength $members($band)]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts [format "clock gate %s: %d %s registers, at (%.1f, %.1f) um" [$inst getName] \
              [llength $members($band)] $band [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    incr copies
  }
  puts "clock gates copied: $copies"
}

band_split_gates [[$mux findITerm X] getNet] $joint_y

# One root buffer for each logic band beside the multiplexer, each driving
# every pix_clk register and macro on its side of the joint, and a third for
# the clock gates. A gate adds its own delay and a tree of its own, so its
# clock pin is fed straight from the root to keep the gated registers level
# with the rest. The multiplexer's own net gets no tree.
set root_net [[$mux findITerm X] getNet]
foreach group {north south gates} { set loads($group) {} }
foreach iterm [input_loads $root_net] {
  lassign [$iterm getAvgXY] found x y
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend loads(gates) $iterm
  } else {
    lappend loads([expr {$y >= $joint_y ? "north" : "south"}]) $iterm
  }
}
foreach group {north south gates} offset {12 -12 -24} {
  root_buffer pix_clk_$group $root_net $loads($group) $root_x [expr {$joint_y + $offset * $dbu}]
  puts "pix_clk_$group drives [llength $loads($group)] clock pins"
}
set_cts_config -skip_nets "[$tck_root getName] [$root_net getName]"

global_connect
detailed_placement
