# ==============================================================
# leaf.tcl  Clock leaves placed at their registers, port buffers at their pins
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
# registers.
# The closing repair places each input port buffer at its loads, so the
# wire between the pin and the buffer lies on the port's own net. The Liberty
# models give a port its pin capacitance and no wire, so that wire sets
# how far the model's port timing is from the block's under a strong
# driver (integration notes, section 1). Each input port buffer more
# than PORT_LIMIT from its pin moves to the pin, and the wire then lies
# behind the buffer, inside the block.
# Only the moved buffers' nets lose their wires, and are routed again.
# Runs in two sessions, by LEAF_STEP:
#   edit   find and move the buffers, global route; writes
#          build/leaf/unrouted.odb, or build/leaf/routed.odb with the
#          closing repair's parasitics when no buffer needs to move
#   route  detailed routing of build/leaf/unrouted.odb, in a session of
#          its own; writes build/leaf/routed.odb
# flow/leaf_check.tcl then extracts, times and checks the result.
#   LEAF_LIMIT  slew limit in ps (default 60)
#   PORT_LIMIT  distance from a port pin to its buffer in um (default 10)

source flow/setup.tcl

set limit      [expr {[info exists ::env(LEAF_LIMIT)] ? $::env(LEAF_LIMIT) : 60.0}]
set port_limit [expr {[info exists ::env(PORT_LIMIT)] ? $::env(PORT_LIMIT) : 10.0}]
set step  $::env(LEAF_STEP)
file mkdir build/leaf
source flow/leaf_common.tcl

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
    set far [dict filter [port_buffers] script {name entry} { expr {[lindex $entry 1] > $port_limit} }]
    set log [open build/leaf/moves.txt w]
    puts $log "# buffer master why figure from_x_um from_y_um to_x_um to_y_um"
    puts $log "# why is leaf, with the worst register clock-pin slew in ps, or port, with the distance to the pin in um"
    if {![dict size $leaves] && ![dict size $far]} {
        puts "Leaf: no register clock pin over $limit ps at the slow corner and no port buffer over $port_limit um\
              from its pin, the database passes through"
        close $log
        write_db build/leaf/routed.odb
        file copy -force build/eco/after.spef build/leaf/routed.spef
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
    set moving [dict create]
    proc move {inst to_x to_y why figure} {
        global log dbu touched moving
        set master [$inst getMaster]
        lassign [$inst getLocation] from_x from_y
        $inst setLocation $to_x $to_y
        $inst setPlacementStatus PLACED
        dict set moving [$inst getName] 1
        puts $log [format "%s %s %s %.1f %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] $why $figure \
                       [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
                       [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
        return [format "%s (%s) moves from %.1f %.1f to %.1f %.1f um" [$inst getName] [$master getName] \
                    [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
                    [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}]]
    }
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
        set worst [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]]
        set moved [move $inst [expr {round($x / $count - [$master getWidth] / 2.0)}] \
                       [expr {round($y / $count - [$master getHeight] / 2.0)}] leaf $worst]
        puts [format "Leaf: %s, %d register pins up to %.1f ps" $moved [llength $pins] $worst]
    }
    # A port buffer goes to the point of the core nearest its pin
    set core [$block getCoreArea]
    dict for {name entry} $far {
        lassign $entry port distance
        set inst   [$block findInst $name]
        set master [$inst getMaster]
        set pin    [[$block findBTerm $port] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set moved [move $inst $x $y port $distance]
        puts [format "Leaf: %s, port %s at %.1f um" $moved $port $distance]
    }
    close $log

    # Only the moved buffers are legalized
    foreach inst [$block getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
    check_placement -verbose
    foreach name [dict keys $moving] {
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
        if {[file exists build/leaf/routed.odb]} {
            puts "Leaf: nothing was moved, no routing"
            exit
        }
        utl::error FLW 72 "the edit step wrote neither build/leaf/unrouted.odb nor build/leaf/routed.odb"
    }
    read_db build/leaf/unrouted.odb
    # The same fixed count as the routing stage, so the routes repeat
    set_thread_count 12
    detailed_route -output_drc build/leaf/drc.rpt -drc_report_iter_step 10 -verbose 1
    global_connect
    write_db build/leaf/routed.odb
    exit
}
utl::error FLW 73 "LEAF_STEP is $step, not edit or route"

