# Both corners' libraries, the macro from the flow's run-time copy of its
# Liberty, and the database. Callers set ODB, VIEWS and FLOW_HOME.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(VIEWS)/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(VIEWS)/${sram}_fast_1p32V_m55C.lib
read_db $::env(ODB)
