# Extracted parasitics of a routed database, written as SPEF for the last
# repair. extract_parasitics drops the router's patches from the database it
# runs on, so it runs in a session of its own that writes no database.

source $::env(PLATFORM_TCL)
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
