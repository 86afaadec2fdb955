# ==============================================================
# leaf.tcl  Clock leaves placed at their registers
# ==============================================================
# The clock-pin slew limit of sign-off is 60 ps at TT. A leaf buffer
# that stands far from its registers drives them through a long wire,
# and no size or threshold voltage of the buffer mends that: on run 47's
# final database the BUFx12 of one gate clone stood 40 um from its ten
# registers, which read 63.6 ps at TT, and its SLVT twin read 62.4 ps.
# This stage times the register clock pins of the leaf balance stage's
# database at the slow corner, whose slews are the larger, with the
# routed parasitics of the closing repair. Each clock buffer whose
# register pins read over the limit there moves to the centre of its
# registers. Only the moved buffers' nets lose their wires, and are
# routed again. Runs in three sessions, by LEAF_STEP:
#   edit   find and move the buffers, global route; writes
#          build/leaf/unrouted.odb, or build/leaf/$design.odb when no
#          buffer needs to move
#   route  detailed routing of build/leaf/unrouted.odb, in a session of
#          its own; writes build/leaf/$design.odb
#   check  extraction and the timing of every mode, then the slew of
#          every register clock pin at the slow corner. A pin over the
#          limit (FAIL slew), a setup, hold, slew or capacitance miss in a
#          mode (FAIL timing), or router markers (FAIL route) stop the
#          stage.
#   LEAF_LIMIT  slew limit in ps (default 60)
#   LEAF_DB, LEAF_SPEF  database and parasitics for the check step
#          (default the stage's own), so that its bad case can check the
#          leaf balance stage's database unmoved

source flow/setup.tcl

set limit [expr {[info exists ::env(LEAF_LIMIT)] ? $::env(LEAF_LIMIT) : 60.0}]
set step  $::env(LEAF_STEP)
file mkdir build/leaf

# Register clock pins over the limit, by the clock buffer that drives
# them: a dict of buffer name to a list of {pin slew}
proc slow_leaves {limit} {
    set leaves [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} { utl::error FLW 70 "[get_full_name $pin] has no single driver" }
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [list [get_full_name $pin] $slew]
    }
    return $leaves
}

proc load_timing {database spef} {
    global design
    read_db $database
    set_parasitics
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/flow.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    report_checks -path_delay max -group_path_count 1 > /dev/null
}

# ==============================================================
# Edit
# ==============================================================

if {$step eq "edit"} {
    foreach old [glob -nocomplain build/leaf/*.odb build/leaf/*.spef build/leaf/*.txt build/leaf/*.rpt] {
        file delete $old
    }
    load_timing build/balance/$design.odb build/eco/after.spef
    set block [ord::get_db_block]
    set leaves [slow_leaves $limit]
    set log [open build/leaf/moves.txt w]
    puts $log "# buffer master pins_over worst_slew_ps from_x_um from_y_um to_x_um to_y_um"
    if {![dict size $leaves]} {
        puts "Leaf: no register clock pin over $limit ps at the slow corner, the database passes through"
        close $log
        write_db build/leaf/$design.odb
        file copy -force build/eco/after.spef build/leaf/after.spef
        file copy -force build/eco/drc.rpt build/leaf/drc.rpt
        exit
    }
    set dbu [$block getDbUnitsPerMicron]
    set statuses [dict create]
    foreach inst [$block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
    }
    global_route -start_incremental
    set touched [dict create]
    dict for {name pins} $leaves {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            utl::error FLW 71 "register clock pins over the limit below $name, which is not a clock buffer"
        }
        # Centre of every register on the net, not only those over the limit
        set output [$inst findITerm Y]
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        set master [$inst getMaster]
        lassign [$inst getLocation] from_x from_y
        set to_x [expr {round($x / $count - [$master getWidth] / 2.0)}]
        set to_y [expr {round($y / $count - [$master getHeight] / 2.0)}]
        $inst setLocation $to_x $to_y
        $inst setPlacementStatus PLACED
        set worst [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]]
        puts $log [format "%s %s %d %.1f %.3f %.3f %.3f %.3f" $name [$master getName] [llength $pins] $worst \
                       [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
                       [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}]]
        puts [format "Leaf: %s (%s) moves from %.1f %.1f to %.1f %.1f um, %d register pins up to %.1f ps" \
                  $name [$master getName] [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
                  [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}] [llength $pins] $worst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    close $log

    # Only the moved buffers are legalized
    foreach inst [$block getInsts] {
        if {![dict exists $leaves [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
    check_placement -verbose
    dict for {name pins} $leaves {
        lassign [[$block findInst $name] getLocation] x y
        puts [format "Leaf: %s legal at %.3f %.3f um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "Leaf: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
    global_route -end_incremental
    global_connect
    write_db build/leaf/unrouted.odb
    exit
}

# ==============================================================
# Route
# ==============================================================

if {$step eq "route"} {
    if {![file exists build/leaf/unrouted.odb]} {
        if {[file exists build/leaf/$design.odb]} {
            puts "Leaf: nothing was moved, no routing"
            exit
        }
        utl::error FLW 72 "the edit step wrote neither build/leaf/unrouted.odb nor build/leaf/$design.odb"
    }
    read_db build/leaf/unrouted.odb
    # The same fixed count as the routing stage, so the routes repeat
    set_thread_count 12
    detailed_route -output_drc build/leaf/drc.rpt -drc_report_iter_step 10 -verbose 1
    global_connect
    write_db build/leaf/$design.odb
    exit
}

# ==============================================================
# Check
# ==============================================================

if {$step ne "check"} { utl::error FLW 73 "LEAF_STEP is $step, not edit, route or check" }
set database [expr {[info exists ::env(LEAF_DB)] ? $::env(LEAF_DB) : "build/leaf/$design.odb"}]
set spef     [expr {[info exists ::env(LEAF_SPEF)] ? $::env(LEAF_SPEF) : "build/leaf/after.spef"}]
set out      [expr {[info exists ::env(LEAF_OUT)] ? $::env(LEAF_OUT) : "build/leaf"}]
file mkdir $out

# Router markers of the last pass
if {![info exists ::env(LEAF_SPEF)]} {
    if {![file exists build/leaf/drc.rpt]} { utl::error FLW 74 "no router report build/leaf/drc.rpt" }
    set markers 0
    set handle [open build/leaf/drc.rpt]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle
    puts "Leaf: router markers after the last pass: $markers"
    if {$markers} {
        puts "FAIL route $markers router markers, see build/leaf/drc.rpt"
        utl::error FLW 75 "$markers router markers"
    }
    # Extraction drops the router's patches, so it runs in a session of its own
    set ::env(EXTRACT_DB)   $database
    set ::env(EXTRACT_SPEF) $spef
    if {[file exists build/leaf/unrouted.odb]} {
        exec openroad -no_init -exit -threads 8 flow/extract.tcl >& build/leaf/extract.log
    }
}

load_timing $database $spef
set leaves [slow_leaves $limit]
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "Leaf: worst register clock-pin slew %.1f ps at the slow corner (at most %.1f)" $worst $limit]
if {[dict size $leaves]} {
    dict for {name pins} $leaves {
        puts [format "Leaf: %d register pins below %s over the limit" [llength $pins] $name]
    }
    puts [format "FAIL slew %.1f ps at the slow corner below %d clock buffers (at most %.1f)" \
              $worst [dict size $leaves] $limit]
    utl::error FLW 76 "register clock pins over $limit ps"
}

# Every mode in a session of its own
set modes {func capture mbist shift}
set jobs {}
foreach mode $modes {
    lappend jobs [format {STA_DB=%s STA_SPEF=%s STA_SDC=constraints/%s.sdc STA_OUT=%s/%s STA_SLACK=0 openroad -no_init -exit -threads 2 flow/mode_sta.tcl > %s/sta_%s.log 2>&1 &} \
        $database $spef $mode $out $mode $out $mode]
}
exec sh -c "[join $jobs \n]\nwait"
set misses 0
foreach mode $modes {
    set file $out/${mode}_worst.txt
    if {![file exists $file]} { utl::error FLW 77 "timing of mode $mode wrote no $file" }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[llength $lines] != 4} { utl::error FLW 78 "$file holds [llength $lines] lines, not 4" }
    foreach line $lines {
        if {![regexp {^(slow|fast) (setup|hold) (-?[0-9.]+)$} $line -> corner check slack]} {
            utl::error FLW 78 "unread line in $file: $line"
        }
        puts [format "Leaf worst: %-8s %-5s %-5s %8.1f ps" $mode $corner $check $slack]
        if {$slack < 0} { incr misses }
    }
    set file $out/${mode}_electrical.txt
    if {![file exists $file]} { utl::error FLW 78 "timing of mode $mode wrote no $file" }
    if {[file size $file] > 0} {
        puts "Leaf: slew or capacitance miss in mode $mode, see $file"
        incr misses
    }
}
if {$misses} {
    puts "FAIL timing $misses misses after the moves, see $out"
    utl::error FLW 79 "$misses misses after the moves"
}
puts "Leaf: every register clock pin within $limit ps at the slow corner, every mode met"
