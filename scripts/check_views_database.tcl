# ==============================================================
# check_views_database.tcl  Die and cell counts of the final database
# ==============================================================
# CHECK_DESIGN=X.odb CHECK_OUT=database.txt openroad -exit scripts/check_views_database.tcl

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set counts {}
foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }

set file [open $::env(CHECK_OUT) w]
set die  [$block getDieArea]
puts $file [format "die %s %.4f %.4f %.4f %.4f" [$block getName] \
    [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach master [lsort [dict keys $counts]] {
    puts $file [format "master %-28s %7d" $master [dict get $counts $master]]
}
close $file
