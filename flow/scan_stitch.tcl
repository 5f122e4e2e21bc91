# Stitch the scan flip-flops into balanced chains in placement order. The
# core is cut into horizontal strips that are walked in alternate directions,
# and the walk is cut into SCAN_CHAINS pieces of equal length.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set strip [expr {60 * [$block getDbUnitsPerMicron]}]

proc scan_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "scan port $name is missing" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc test_gate {block name input test_mode output} {
  set master [[ord::get_db] findMaster sg13g2_and2_1]
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $output
  return $gate
}

# The gates come after the flow has buffered the ports, so each scan port
# gets its own buffer here, placed at its pin.
proc port_buffer {block name port input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set core [$block getCoreArea]
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# scan flip-flops in walk order
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $chains} { error "only $count scan flip-flops for $chains chains" }

set scan_enable [scan_net $block scan_en]
set test_mode [scan_net $block test_mode]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members {}
  foreach entry [lrange $flops $first $last] { lappend members [lindex $entry 3] }

  # A chain must not end on a synchronizer's first stage, whose output may
  # feed nothing but the second stage: move such a flop one place forward.
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [string match *stage1* [[lindex $members $end] getName]]} {
    set members [lreplace $members $end-1 $end [lindex $members $end] [lindex $members $end-1]]
    incr end -1
  }
  if {[string match *stage1* [[lindex $members end] getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }

  # scan input, buffered at the port and gated by test_mode
  set head [lindex $members 0]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer $block "scan_in_buffer_$chain" "scan_in\[$chain\]" [scan_net $block "scan_in\[$chain\]"] $buffered
  set gated [odb::dbNet_create $block "scan_in_gated_$chain"]
  test_gate $block "scan_in_gate_$chain" $buffered $test_mode $gated

  set previous $gated
  foreach inst $members {
    foreach pin {SCD SCE} { [$inst findITerm $pin] disconnect }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [output_net $block $inst Q]
  }

  # scan output, gated by test_mode, on a net of its own
  set term [$block findBTerm "scan_out\[$chain\]"]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy [$iterm getInst]
        break
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set out [odb::dbNet_create $block "scan_out_chain_$chain"]
  $term connect $out
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [test_gate $block "scan_out_gate_$chain" $previous $test_mode $gated]
  port_buffer $block "scan_out_buffer_$chain" "scan_out\[$chain\]" $gated $out
  lassign [[lindex $members end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lassign [$head getLocation] x y
  [$block findInst "scan_in_gate_$chain"] setLocation $x $y
  [$block findInst "scan_in_gate_$chain"] setPlacementStatus PLACED

  puts "scan chain $chain: [llength $members] flip-flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# the test gates and the placer's repair buffers join the supply nets
global_connect
