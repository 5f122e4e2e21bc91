# usage: BASE=DATABASE PDN=GRID_SCRIPT OUT=DATABASE PROJECT_ROOT=CHECKOUT
#        openroad -no_init -exit scripts/ir_regrid.tcl
# Rebuilds the supply grid of a routed database from another grid script,
# for IR maps of a grid change on a layout that is otherwise unchanged. The
# new grid is not checked against the signal wiring: the database is for
# scripts/ir_maps.tcl only.

read_db $::env(BASE)
set block [ord::get_db_block]

# old grid
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# new grid, stack trim and landing pads as in the floorplan
source $::env(PDN)
pdngen
source $::env(PROJECT_ROOT)/flow/via_trim.tcl
source $::env(PROJECT_ROOT)/flow/supply_pads.tcl
write_db $::env(OUT)
