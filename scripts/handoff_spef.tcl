# Parasitics of the routed database at one corner. The kit's extraction rules hold one typical
# corner, so the slow and fast corners scale its capacitance as sign-off does (HANDOFF_C_SCALE).
# Usage: HANDOFF_ODB=6_final.odb HANDOFF_RULES=rcx_patterns.rules HANDOFF_C_SCALE=1.12 HANDOFF_SPEF=slow.spef
#        openroad -exit -no_init scripts/handoff_spef.tcl

read_db $::env(HANDOFF_ODB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
adjust_rc -cc_factor $::env(HANDOFF_C_SCALE) -gndc_factor $::env(HANDOFF_C_SCALE)
write_spef $::env(HANDOFF_SPEF)
