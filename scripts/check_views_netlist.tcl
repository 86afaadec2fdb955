# ==============================================================
# check_views_netlist.tcl  Hand-off netlist against the final database
# ==============================================================
# CHECK_DESIGN=X.odb CHECK_NETLIST=X.v CHECK_PHYSICAL=0|1 [CHECK_FAULT=case.tcl]
#   openroad -exit scripts/check_views_netlist.tcl

source flow/setup.tcl
set_thread_count 2

set failed 0

proc result {item ok message} {
    global failed
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    if {!$ok} { incr failed }
}

proc physical {master} { regexp {^(TAPCELL|FILLER|DECAP)} [$master getName] }

# ==============================================================
# Netlist and database
# ==============================================================

read_layout_views
read_verilog $::env(CHECK_NETLIST)
link_design $design
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}
set block [ord::get_db_block]

# The final database is read into a database of its own
set final       [odb::dbDatabase_create]
odb::read_db $final $::env(CHECK_DESIGN)
set final_block [[$final getChip] getBlock]
set with_physical $::env(CHECK_PHYSICAL)

# ==============================================================
# Instances of each master
# ==============================================================

proc census {block} {
    set counts {}
    foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }
    return $counts
}

set read_back [census $block]
set expected  {}
set physical_count 0
foreach inst [$final_block getInsts] {
    set master [$inst getMaster]
    if {[physical $master]} {
        incr physical_count
        if {!$with_physical} continue
    }
    dict incr expected [$master getName]
}

set differences {}
foreach master [lsort -unique [concat [dict keys $read_back] [dict keys $expected]]] {
    set got  [expr {[dict exists $read_back $master] ? [dict get $read_back $master] : 0}]
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    if {$got != $want} { lappend differences "$master $got/$want" }
}
set total     [tcl::mathop::+ 0 {*}[dict values $read_back]]
set total_db  [llength [$final_block getInsts]]
result instances [expr {![llength $differences] && $total > 0}] \
    [format "%d read back, %d expected (database %d, of which %d physical-only, %s)%s" \
        $total [tcl::mathop::+ 0 {*}[dict values $expected]] $total_db $physical_count \
        [expr {$with_physical ? "kept" : "left out"}] \
        [expr {[llength $differences] ? ", differ: [lrange $differences 0 4]" : ""}]]

# ==============================================================
# Ports and connections
# ==============================================================

# Supply ports only where the supply pins are written
proc port_names {block supplies} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {$supplies || [$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
    }
    return [lsort $names]
}
set ports    [port_names $block 1]
set ports_db [port_names $final_block $with_physical]
result ports [expr {$ports eq $ports_db}] [format "%d ports, database %d" [llength $ports] [llength $ports_db]]

# Net of every signal pin, by instance and pin name
set checked 0
set wrong   {}
foreach inst [$final_block getInsts] {
    if {[physical [$inst getMaster]] && !$with_physical} continue
    set twin [$block findInst [$inst getName]]
    if {$twin eq "NULL"} {
        lappend wrong [$inst getName]
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net  [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        set other [$twin findITerm $name]
        set want [expr {$net eq "NULL" ? "" : [$net getName]}]
        set got  [expr {$other eq "NULL" || [$other getNet] eq "NULL" ? "" : [[$other getNet] getName]}]
        incr checked
        if {$got ne $want} { lappend wrong "[$inst getName]/$name" }
    }
}
result connections [expr {$checked > 0 && ![llength $wrong]}] \
    [format "%d signal pins, %d missing or on another net%s" $checked [llength $wrong] \
        [expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]]

# ==============================================================
# Verdict
# ==============================================================

if {$failed} {
    puts "$failed item(s) failed"
    exit 1
}
puts "All items passed"
exit 0
