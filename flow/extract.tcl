# ==============================================================
# extract.tcl  Parasitics of a routed database, in a session of its own
# ==============================================================
# extract_parasitics drops the router's patches from the session's
# database, so a stage that goes on to route reads the SPEF written here
# instead of extracting in its own session.
#   EXTRACT_DB    routed database to read
#   EXTRACT_SPEF  SPEF to write

source flow/corners.tcl

read_db $::env(EXTRACT_DB)
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
