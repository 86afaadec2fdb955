# ==============================================================
# mode_sta.tcl  Endpoint slack of one mode, in a session of its own
# ==============================================================
# One SDC is read per session, so the closing repair times each mode in
# a session of this script and reads the endpoint lists it writes.
#   STA_DB    database to read
#   STA_SPEF  its extracted parasitics, read at both corners
#   STA_SDC   the mode's constraints
#   STA_OUT   prefix of the lists: PREFIX_CORNER_setup.txt and _hold.txt
#   STA_SLACK endpoints with less slack than this (ps) are listed

source flow/corners.tcl

# The SDC places the port budgets at the mean clock arrival, which it
# reads when it is sourced, so the parasitics come first, and are read
# again after it for the loads that it sets.
read_db $::env(STA_DB)
set_parasitics
read_spef -corner slow $::env(STA_SPEF)
read_spef -corner fast $::env(STA_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STA_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(STA_SPEF)
read_spef -corner fast $::env(STA_SPEF)

foreach corner {slow fast} {
    foreach {check path} {setup max hold min} {
        report_checks -corner $corner -path_delay $path -format end -endpoint_path_count 1 \
            -group_path_count 100000 -slack_max $::env(STA_SLACK) > $::env(STA_OUT)_${corner}_$check.txt
    }
}
report_check_types -max_slew -max_capacitance -violators > $::env(STA_OUT)_electrical.txt

# Worst slack of each corner and check, in ps, for the run record
set worst [open $::env(STA_OUT)_worst.txt w]
foreach corner {slow fast} {
    foreach {check path} {setup max hold min} {
        puts $worst [format "%s %s %.1f" $corner $check [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $path]}]]
    }
}
close $worst
