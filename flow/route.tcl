# ==============================================================
# route.tcl  Detailed routing and its checks
# ==============================================================

source flow/corners.tcl

read_db build/route/grt.odb
set ::clock_tree_built 1
source constraints/flow.sdc
set_parasitics
file mkdir build/route

# ==============================================================
# Entry conditions
# ==============================================================

# Detailed routing is the longest step, so it starts only from clean
# global routes and near-met timing.
if {![grt::have_routes]} {
    utl::error FLW 20 "no global routes in build/route/grt.odb"
}
estimate_parasitics -global_routing
report_corners grt
set entry_limit -20e-12
foreach corner {slow fast} {
    foreach check {max min} {
        set slack [sta::worst_slack_scene [sta::find_scene $corner] $check]
        if {$slack < $entry_limit} {
            utl::error FLW 21 [format "%s %s slack %.1f ps is below the entry limit" \
                $corner $check [expr {1e12 * $slack}]]
        }
    }
}

# ==============================================================
# Detailed routing
# ==============================================================

# Detailed routing is most of the back end's time, and nothing else of
# the flow runs beside it, so it takes 12 of the machine's 15 cores. The
# count is fixed, so the routes repeat from run to run.
set_thread_count 12
detailed_route \
    -output_drc  build/route/drc.rpt \
    -output_maze build/route/maze.log \
    -drc_report_iter_step 10 \
    -verbose 1
write_db build/route/$design.odb

# ==============================================================
# Checks
# ==============================================================

# The kit has no antenna rules, so this should find nothing.
check_antennas -report_file build/route/antennas.txt

set markers 0
set file [open build/route/drc.rpt]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $file
puts "Router markers after the last pass: $markers"
