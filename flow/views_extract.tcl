# ==============================================================
# views_extract.tcl  Parasitics of one extraction corner
# ==============================================================
# VIEWS_DB=X.odb VIEWS_CORNER=SS VIEWS_SPEF=X.spef openroad -exit flow/views_extract.tcl

source flow/corners.tcl
set_thread_count 2

read_db $::env(VIEWS_DB)
set_parasitics

# The kit has one set of extraction rules, which every corner reads, so
# the files of the three corners hold the same values.
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
