# ==============================================================
# leaf_check.tcl  Extraction, slew, port buffers and mode timing of the leaf stage
# ==============================================================
# Reads build/leaf/routed.odb, which flow/leaf.tcl wrote, extracts it
# where a buffer moved, and reads the slew of every register clock pin
# at the slow corner: a pin over the limit stops the stage (FAIL slew).
# An input port buffer more than PORT_LIMIT from its pin stops it too
# (FAIL port).
# Every mode is then timed at both corners, each in a session of its
# own. A moved buffer reaches its registers through a shorter wire, so
# they are clocked earlier than in the leaf balance stage, which met
# every mode; a hold miss that this leaves is met by giving the moved
# buffers the next slower threshold voltage, which changes no wire, for
# up to two rounds. A setup, slew or capacitance miss, a hold miss left
# after those rounds, or router markers (FAIL route) stop the stage
# (FAIL timing). Writes build/leaf/$design.odb once every check passes.
#   LEAF_LIMIT  slew limit in ps (default 60)
#   PORT_LIMIT  distance from a port pin to its buffer in um (default 10)
#   LEAF_DB, LEAF_SPEF, LEAF_OUT  database, parasitics and output folder
#          in place of the stage's own, for the bad case

source flow/setup.tcl
source flow/leaf_common.tcl

set limit      [expr {[info exists ::env(LEAF_LIMIT)] ? $::env(LEAF_LIMIT) : 60.0}]
set port_limit [expr {[info exists ::env(PORT_LIMIT)] ? $::env(PORT_LIMIT) : 10.0}]
set database [expr {[info exists ::env(LEAF_DB)] ? $::env(LEAF_DB) : "build/leaf/routed.odb"}]
set spef     [expr {[info exists ::env(LEAF_SPEF)] ? $::env(LEAF_SPEF) : "build/leaf/routed.spef"}]
set out      [expr {[info exists ::env(LEAF_OUT)] ? $::env(LEAF_OUT) : "build/leaf"}]
file mkdir $out

# Buffers that the edit step moved
set moved {}
if {![info exists ::env(LEAF_DB)]} {
    set handle [open build/leaf/moves.txt]
    while {[gets $handle line] >= 0} {
        if {![string match #* $line]} { lappend moved [lindex $line 0] }
    }
    close $handle

    # Router markers of the last pass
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
    if {[llength $moved]} {
        set ::env(EXTRACT_DB)   $database
        set ::env(EXTRACT_SPEF) $spef
        exec openroad -no_init -exit -threads 8 flow/extract.tcl >& build/leaf/extract.log
    }
}

load_timing $database $spef
set block [ord::get_db_block]

proc check_slew {} {
    global limit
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
}
check_slew

# Port buffers against their pins
set ports [port_buffers]
if {![dict size $ports]} { utl::error FLW 80 "no port buffer found" }
set far [dict filter $ports script {name entry} { expr {[lindex $entry 1] > $port_limit} }]
set furthest [lindex [lsort -real -decreasing -index 1 [dict values $ports]] 0]
puts [format "Leaf: %d port buffers, the furthest %.1f um from port %s (at most %.1f)" \
          [dict size $ports] [lindex $furthest 1] [lindex $furthest 0] $port_limit]
if {[dict size $far]} {
    puts [format "FAIL port %d port buffers over %.1f um from their pins, the furthest %.1f um from %s" \
              [dict size $far] $port_limit [lindex $furthest 1] [lindex $furthest 0]]
    utl::error FLW 81 "port buffers over $port_limit um from their pins"
}

# Every mode in a session of its own; returns the counts of setup and
# electrical misses and of hold misses
proc time_modes {database tag} {
    global out
    set modes {func capture mbist shift}
    set jobs {}
    foreach mode $modes {
        lappend jobs [format {STA_DB=%s STA_SPEF=%s STA_SDC=constraints/%s.sdc STA_OUT=%s/%s STA_SLACK=0 openroad -no_init -exit -threads 2 flow/mode_sta.tcl > %s/sta_%s.log 2>&1 &} \
            $database $::spef $mode $out $mode $out $mode]
    }
    exec sh -c "[join $jobs \n]\nwait"
    set other 0
    set hold 0
    foreach mode $modes {
        set file $out/${mode}_worst.txt
        if {![file exists $file]} { utl::error FLW 77 "timing of mode $mode wrote no $file" }
        set handle [open $file]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        file delete $file
        if {[llength $lines] != 4} { utl::error FLW 78 "$file holds [llength $lines] lines, not 4" }
        foreach line $lines {
            if {![regexp {^(slow|fast) (setup|hold) (-?[0-9.]+)$} $line -> corner check slack]} {
                utl::error FLW 78 "unread line in $file: $line"
            }
            puts [format "Leaf worst (%s): %-8s %-5s %-5s %8.1f ps" $tag $mode $corner $check $slack]
            if {$slack < 0} { if {$check eq "hold"} { incr hold } else { incr other } }
        }
        set file $out/${mode}_electrical.txt
        if {![file exists $file]} { utl::error FLW 78 "timing of mode $mode wrote no $file" }
        if {[file size $file] > 0} {
            puts "Leaf: slew or capacitance miss in mode $mode, see $file"
            incr other
        }
    }
    return [list $other $hold]
}

set current $database
for {set round 0} {1} {incr round} {
    lassign [time_modes $current "round $round"] other hold
    if {$other == 0 && $hold == 0} break
    set slower {}
    foreach name $moved {
        set master [[[$block findInst $name] getMaster] getName]
        foreach {from to} {_SL _L _L _R} {
            if {[string match *$from $master]} { dict set slower $name [string range $master 0 end-[string length $from]]$to; break }
        }
    }
    if {$other || $round == 2 || ![dict size $slower]} {
        puts "FAIL timing $other setup or electrical and $hold hold misses after round $round, see $out"
        utl::error FLW 79 "misses after the moves"
    }
    dict for {name to} $slower {
        puts "Leaf: round [expr {$round + 1}], $name takes $to for $hold hold misses"
        replace_cell $name $to
    }
    check_slew
    set current $out/round_[expr {$round + 1}].odb
    write_db $current
}
write_db $out/$design.odb
puts "Leaf: every register clock pin within $limit ps at the slow corner, every mode met"
