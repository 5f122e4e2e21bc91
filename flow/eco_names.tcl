# The clock tree's nets carry the same slashed names as its buffers
# (clknet_0_u_blend/table_clk), and lose their parasitics in the same way
# when a SPEF is read. Buffers and nets both take an underscore in place of
# each slash before the routed block is extracted.

read_db $::env(ODB)
source $::env(PROJECT_ROOT)/flow/clock_names.tcl
rename_slashed [$block getNets] findNet net
write_db $::env(OUT)
