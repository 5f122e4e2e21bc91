# The clock tree's nets carry the same slashed names as its buffers
# (clknet_0_u_blend/table_clk), and lose their parasitics in the same way
# when a SPEF is read. Buffers and nets both take an underscore in place of
# each slash before the routed block is extracted.

read_db $::env(ODB)
source $::env(PROJECT_ROOT)/flow/clock_names.tcl

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set first [lindex [split $name /] 0]
  if {$first eq $name || $first in $modules} continue
  set new [string map [list \\/ _ / _] $name]
  if {[$block findNet $new] ne "NULL"} { error "clock names: net $new exists already" }
  $net rename $new
  incr renamed
}
puts "clock names: $renamed nets renamed"
write_db $::env(OUT)
