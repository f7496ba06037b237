# Parasitics of the routed block for the ECO

read_db $::env(VSD_ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VSD_ECO_SPEF)
