# Parasitics for the change on the routed block: the platform's extraction
# rules, with the capacitance 12% up at the slow corner and 12% down at the
# fast one, as in the hand-off views. The database is not written back,
# since extraction drops the router's patches.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(ECO_WORK)
file mkdir $work

read_db $::env(ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $work/nominal.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $work/nominal.spef >$work/$corner.spef
}
