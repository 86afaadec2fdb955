# ==============================================================
# views_sdc.tcl  Constraints of one mode as the flow reads them
# ==============================================================
# VIEWS_DB=X.odb VIEWS_SPEF=X.spef VIEWS_MODE=func VIEWS_SDC=out.sdc VIEWS_CLOCKS=out.txt
#   openroad -exit flow/views_sdc.tcl

source flow/corners.tcl
set_thread_count 2

# As in flow/mode_sta.tcl, the parasitics come before the mode file,
# which places the port budgets at the mean clock arrival.
read_db $::env(VIEWS_DB)
set_parasitics
read_spef -corner slow $::env(VIEWS_SPEF)
read_spef -corner fast $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEWS_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEWS_SDC)

# Clocks of the session, compared with the read-back
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [list [get_name $clock] [get_property $clock period] \
        [lmap edge [$clock waveform] { format %.3f [expr {1e12 * $edge}] }] \
        [lsort [get_full_name [get_property $clock sources]]] [get_property $clock is_propagated]]
}
set file [open $::env(VIEWS_CLOCKS) w]
puts $file [join [lsort -index 0 $clocks] \n]
close $file
