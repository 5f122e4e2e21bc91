# The tree builder names its buffers after the nets they drive, and flat
# synthesis keeps the hierarchy in net names (clkbuf_0_u_blend/table_clk).
# In the hierarchical database a name with a slash is looked up as a path,
# so such a buffer is not found when a SPEF is read and its nets lose their
# parasitics. Those instances take an underscore in place of each slash.

# hook scripts are sourced inside a procedure, so the list is global
set block [ord::get_db_block]
set ::module_names {}
foreach module_inst [[$block getTopModule] getChildren] {
  lappend ::module_names [$module_inst getName]
}

proc rename_slashed {objects find kind} {
  set renamed 0
  foreach object $objects {
    set name [$object getName]
    set first [lindex [split $name /] 0]
    if {$first eq $name || $first in $::module_names} continue
    set new [string map [list \\/ _ / _] $name]
    if {[[ord::get_db_block] $find $new] ne "NULL"} { error "clock names: $kind $new exists already" }
    $object rename $new
    incr renamed
  }
  puts "clock names: $renamed ${kind}s renamed"
}

rename_slashed [$block getInsts] findInst instance
