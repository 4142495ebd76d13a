# Parasitics of the routed database with the platform's extraction rules

read_db $::env(HANDOFF_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF_OUT)
