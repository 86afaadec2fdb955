# ==============================================================
# eco_dr.tcl  Detailed routing of the closing repair, in a session of its own
# ==============================================================
# Reads the database that eco.tcl wrote after its edits and global route,
# takes the wires off the nets that the router's first pass cannot resume
# and off the signal nets of the cells named, and routes.
#   ECO_DR_IN     database to read (build/eco/unrouted.odb)
#   ECO_DR_CELLS  cells whose signal nets lose their wires first, or empty
#   ECO_DR_OUT    database to write once routing ends

source flow/corners.tcl

read_db $::env(ECO_DR_IN)
set block [ord::get_db_block]

# ==============================================================
# Kept wires that end on a pin at a worker edge
# ==============================================================

# On a routed database the router opens workers of 7 by 7 gcells (3 or
# 5 in a few later passes) and takes a pin as a terminal wherever a kept
# wire ends truncated, or a via sits, on the pin inside the worker, edges
# included. If none of the pin's access points lies in that worker, it
# stops with DRT-1231. The first pass tiles the workers from the grid's
# origin and later passes shift the tiling by whole gcells (the third by
# 5), so every gcell line is a worker edge in some pass. Runs 24 to 26
# stopped in the first pass on the SE pin of g_bank[1].u_bank.cme_data[147]
# (wire end at x = 63.840 um, gcell line 112), runs 31 and 35 in the third
# on the SE pin of u_reload.g_place[3].data[190] (x = 132.810 um, gcell
# line 233). In both, a wire end of the routing stage lies on the pin
# exactly on the line. Such nets are routed again from their guides,
# clock nets included (five nets in run 35). Macro pins are left out.
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
set edges [dict create x {} y {}]
foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
    foreach line $lines { dict set edges $axis $line 1 }
}

proc pins_under {net x y layers} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        foreach {layer rect} [join [$iterm getGeometries]] {
            if {[$layer getName] in $layers && $x >= [$rect xMin] && $x <= [$rect xMax]
                && $y >= [$rect yMin] && $y <= [$rect yMax]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                break
            }
        }
    }
    return $pins
}

set edge_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    set x ""
    set y ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layers {}
        if {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y extension
            if {$extension == 0} { set layers [list [[$decoder getLayer] getName]] }
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        }
        if {![llength $layers] || $x eq ""} continue
        if {![dict exists $edges x $x] && ![dict exists $edges y $y]} continue
        foreach pin [pins_under $net $x $y $layers] {
            puts [format "ECO route: %s (%s) loses its wires, it ends on %s at %.3f %.3f um on a worker edge" \
                [$net getName] [$net getSigType] $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            dict set edge_nets [$net getName] 1
        }
    }
}

# ==============================================================
# Cells named after a stop
# ==============================================================

# Guard for a stop that the scan above does not foresee. The cell of each
# pin that a session names in DRT-1231 has its signal nets routed again
# in the next, which takes the kept wire ends off that pin. The clock net
# keeps its wires, so the tree stays as it was timed.
set cell_nets {}
foreach name $::env(ECO_DR_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 46 "no cell $name in $::env(ECO_DR_IN)" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set cell_nets [$net getName] 1 }
    }
}
if {[llength $::env(ECO_DR_CELLS)]} {
    puts "ECO route: guard after DRT-1231, [dict size $cell_nets] nets of [llength $::env(ECO_DR_CELLS)] named cells lose their wires"
}

foreach name [lsort -unique [concat [dict keys $edge_nets] [dict keys $cell_nets]]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO route: [dict size $edge_nets] nets with an end on a pin at a worker edge lose their wires"

# ==============================================================
# Routing
# ==============================================================

# The same fixed count as the routing stage, so the routes repeat
set_thread_count 12
detailed_route -output_drc build/eco/drc.rpt -drc_report_iter_step 10 -verbose 1
global_connect
write_db $::env(ECO_DR_OUT)
