# The parasitics of a routed database as the router extracts them, with the database's via resistances. The
# SPEF check must refuse them, since they put the base's mean pclk arrival at the slow corner 72 to 78 ps
# earlier than sign-off's extraction.
read_db $::env(ODB_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
