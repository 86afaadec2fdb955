# ==============================================================
# eco.tcl  Closing repair on the routed database
# ==============================================================
# Reads the routed database, extracts its parasitics, and repairs what
# the extracted view still misses: slew and capacitance at SS, hold at
# FF and setup at SS. Only new and resized cells move, and only the nets
# whose pins changed are routed again. With nothing to repair the
# database passes through unchanged.

source flow/corners.tcl

read_db build/route/$design.odb
set ::clock_tree_built 1
source constraints/flow.sdc
set_parasitics
set_dont_use $dont_use_cells
file mkdir build/eco

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Extracted parasitics at both corners, read once a corner. The extraction
# runs in a session of its own, since it drops the router's patches from
# the database of the session that runs it.
proc extract_views {database name} {
    global design
    set ::env(EXTRACT_DB)   $database
    set ::env(EXTRACT_SPEF) build/eco/$name.spef
    exec openroad -no_init -exit -threads 8 flow/extract.tcl >& build/eco/extract_$name.log
    read_spef -corner slow build/eco/$name.spef
    read_spef -corner fast build/eco/$name.spef
}

# Slew and capacitance violators at the slow corner, and the worst slacks
proc eco_state {title} {
    set slew [sta::max_slew_violation_count]
    set cap  [sta::max_capacitance_violation_count]
    report_corners $title
    puts [format "%-10s max slew violations %d, max capacitance violations %d" $title $slew $cap]
    set worst {}
    foreach corner {slow fast} {
        foreach check {max min} {
            lappend worst [sta::worst_slack_scene [sta::find_scene $corner] $check]
        }
    }
    return [list $slew $cap {*}$worst]
}

extract_views build/route/$design.odb before
lassign [eco_state before] slew cap setup_slow hold_slow setup_fast hold_fast
report_check_types -max_slew -max_capacitance -violators > build/eco/electrical_before.txt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > build/eco/hold_before.txt
report_checks -corner slow -path_delay max -group_path_count 20 -digits 1 > build/eco/setup_before.txt

# Repair runs only for a real miss in this view; it then keeps a margin
set need [expr {$slew > 0 || $cap > 0 ||
                min($hold_slow, $hold_fast) < 0 || min($setup_slow, $setup_fast) < 0}]

if {!$need} {
    puts "ECO: nothing to repair, the routed database passes through"
    write_db build/eco/$design.odb
    file copy -force build/route/drc.rpt build/eco/drc.rpt
    exit
}

# ==============================================================
# Edits
# ==============================================================

# Masters, places and pins before the edits
set before_master {}
set before_status {}
foreach inst [$block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_status [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set before_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_pins [$net getName] [net_pins $net]
}

global_route -start_incremental

repair_design -slew_margin 5 -cap_margin 5
if {min($setup_slow, $setup_fast) < 0} {
    repair_timing -setup -setup_margin 2 -max_utilization 80
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_utilization 80
set_dont_use $hold_cells

# Only new and resized cells move
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_master $name]} { lappend moved $name; continue }
    if {[dict get $before_master $name] ne [[$inst getMaster] getName]} { lappend moved $name; continue }
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
puts "ECO: [llength $moved] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $before_status $name]
    }
}
check_placement -verbose

# Nets whose pins changed, or that touch a cell that moved, lose their wires
set touched {}
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental
global_connect
detailed_route \
    -output_drc  build/eco/drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
global_connect
write_db build/eco/$design.odb

# ==============================================================
# Result
# ==============================================================

extract_views build/eco/$design.odb after
eco_state after
report_check_types -max_slew -max_capacitance -violators > build/eco/electrical_after.txt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > build/eco/hold_after.txt
report_checks -corner slow -path_delay max -group_path_count 20 -digits 1 > build/eco/setup_after.txt

set markers 0
set file [open build/eco/drc.rpt]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $file
puts "ECO: router markers after the last pass: $markers"
