# ==============================================================
# final.tcl  Fill, final views, extraction and reports
# ==============================================================

source flow/corners.tcl

read_db build/leaf/$design.odb
set ::clock_tree_built 1
source constraints/flow.sdc
set_parasitics
file mkdir build/final

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Fill
# ==============================================================

# Plain fillers of each Vt, since the legalizer matches the implant of
# the neighbours. Decap cells placed after routing can break M1 spacing
# to the wires.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# ==============================================================
# Database, DEF and netlist
# ==============================================================

# Written ahead of extraction, which drops the router's patches
global_connect
write_db  build/final/$design.odb
write_def build/final/$design.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical build/final/$design.v

# ==============================================================
# Extraction
# ==============================================================

# The kit has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/final/$design.spef
read_spef -corner slow build/final/$design.spef
read_spef -corner fast build/final/$design.spef

# ==============================================================
# Timing
# ==============================================================

set report [open build/final/summary.txt w]

proc line {text} {
    global report
    puts $report $text
    puts $text
}

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    line [format "%-22s %-5s %9.1f ps" "setup WNS" $corner [expr {1e12 * min(0, [sta::worst_slack_scene $scene max])}]]
    line [format "%-22s %-5s %9.1f ps" "setup TNS" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    line [format "%-22s %-5s %9.1f ps" "setup worst slack" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    line [format "%-22s %-5s %9.1f ps" "hold WNS" $corner [expr {1e12 * min(0, [sta::worst_slack_scene $scene min])}]]
    line [format "%-22s %-5s %9.1f ps" "hold TNS" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    line [format "%-22s %-5s %9.1f ps" "hold worst slack" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > build/final/setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > build/final/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/final/electrical.txt

# ==============================================================
# Clock trees
# ==============================================================

# Register latencies of each tree at each corner, midway between early
# and late, and the SRAM clock pins against the core tree's mean.
foreach clock {clk pclk tck} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
        set values {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} { lappend values [expr {1e12 * [dict get $corners $corner]}] }
        }
        if {![llength $values]} continue
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        line [format "%-22s %-5s %5d sinks  latency %6.1f .. %6.1f, mean %6.1f, skew %5.1f ps" "tree $clock" $corner \
            [llength $values] $low $high [expr {1e12 * [dict get $means $corner]}] [expr {$high - $low}]]
    }
}
foreach corner {slow fast} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [expr {1e12 * [dict get $means $corner]}]
    set advances {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![string match clk* [[$iterm getNet] getName]]} continue
            set vertex [lindex [[get_pins [$inst getName]/[[$iterm getMTerm] getName]] vertices] 0]
            set found [::clock_arrival::at_vertex $vertex rise 1]
            if {[dict exists $found clk $corner]} { lappend advances [expr {$mean - 1e12 * [dict get $found clk $corner]}] }
        }
    }
    line [format "%-22s %-5s %5d pins   ahead of the mean %5.1f .. %5.1f ps" "SRAM clocks" $corner \
        [llength $advances] [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}

# Registers on port paths against the core tree's mean, at each corner
set inputs  [get_ports {cmp_valid cmp_data[*] err_valid[*] rld_ready scan_in[*]}]
set outputs [get_ports {cmp_credit cmp_error[*] rld_valid rld_data[*] rld_line[*] rld_poison[*]
                        rld_last refetch_valid refetch_thread refetch_fail scan_out[*]}]
set port_registers {}
foreach search [list [list -from $inputs] [list -to $outputs]] {
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[get_property $point is_port]} continue
            set cell [get_cells -of_objects $point]
            if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} { lappend port_registers [get_full_name $cell] }
        }
    }
}
set port_registers [lsort -unique $port_registers]
lassign [::clock_arrival::measure clk] name pins means
foreach corner {slow fast} {
    set mean  [expr {1e12 * [dict get $means $corner]}]
    set worst 0.0
    set outside 0
    foreach cell $port_registers {
        set vertex [lindex [[get_pins $cell/CLK] vertices] 0]
        set found  [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $found clk $corner]} continue
        set offset [expr {1e12 * [dict get $found clk $corner] - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {abs($offset) > 30.0} { incr outside }
    }
    line [format "%-22s %-5s %5d regs   worst %+6.1f ps from the mean, %d beyond 30 ps" "port registers" $corner \
        [llength $port_registers] $worst $outside]
}
report_clock_skew -setup > build/final/clock_skew.txt
report_clock_skew -hold >> build/final/clock_skew.txt

# ==============================================================
# Layout figures
# ==============================================================

set markers 0
set file [open build/eco/drc.rpt]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $file
line [format "%-22s %9d" "router markers" $markers]

set signal_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { lappend signal_nets [$net getName] }
}
suppress_message GRT 240
report_wire_length -net $signal_nets -detailed_route -file build/final/wire_length.csv
set length 0.0
set file [open build/final/wire_length.csv]
gets $file
while {[gets $file line] >= 0} { set length [expr {$length + [lindex $line 2]}] }
close $file
line [format "%-22s %9.0f um" "signal wire length" $length]

set cells      0
set cell_area  0.0
set slvt       0
set slvt_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
line [format "%-22s %9d" "cells" $cells]
line [format "%-22s %9.1f um2" "cell area" $cell_area]
line [format "%-22s %9.1f um2" "macro area" $macro_area]
line [format "%-22s %9.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
line [format "%-22s %9.1f %% of cells, %.1f %% of area" "SLVT share" \
    [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_area / $cell_area}]]
close $report

report_design_area
report_cell_usage -verbose
