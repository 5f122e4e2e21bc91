# The tree builder names its buffers after the nets they drive, and flat
# synthesis keeps the hierarchy in net names (clkbuf_0_u_blend/table_clk).
# In the hierarchical database a name with a slash is looked up as a path,
# so such a buffer is not found when a SPEF is read and its nets lose their
# parasitics. Those instances take an underscore in place of each slash.

set block [ord::get_db_block]
set modules {}
foreach module_inst [[$block getTopModule] getChildren] {
  lappend modules [$module_inst getName]
}

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set first [lindex [split $name /] 0]
  if {$first eq $name || $first in $modules} continue
  set new [string map [list \\/ _ / _] $name]
  if {[$block findInst $new] ne "NULL"} { error "clock names: $new exists already" }
  $inst rename $new
  incr renamed
}
puts "clock names: $renamed instances renamed"
