# ==============================================================
# leaf_common.tcl  Timing session, slew reading and port buffers of the leaf stage
# ==============================================================
# Sourced by flow/leaf.tcl and flow/leaf_check.tcl after flow/setup.tcl.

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


# Input port buffers: the buffer that is an input port's single load. A
# dict of buffer name to {port distance_um}, the distance from the centre
# of the port pin to the centre of the buffer. Output buffers drive their
# port's wire, which the models' output tables take in as load.
proc port_buffers {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT"} continue
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set pin [$bterm getBBox]
        set box [$inst getBBox]
        set distance [expr {(abs(([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2.0) +
                             abs(([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2.0)) / $dbu}]
        dict set found [$inst getName] [list [$bterm getName] $distance]
    }
    return $found
}
