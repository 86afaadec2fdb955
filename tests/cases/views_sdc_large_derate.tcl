# ==============================================================
# views_sdc_large_derate.tcl  Derating factor over 2.0 off the SRAMs
# ==============================================================
# expect FAIL objects
# A late cell-delay derate of 2.5 on a standard-cell buffer is added to
# the written SDC. The reader warns of it as of the SRAM hold derates,
# but it answers no SRAM check derate, so the warnings outnumber them.

append sdc_text "\nset_timing_derate -cell_delay -late 2.5000 \[get_lib_cells {*/BUFx2_ASAP7_75t_R}\]\n"
puts "Fault: a late derate of 2.5 on BUFx2_ASAP7_75t_R added"
