# ==============================================================
# abstract.tcl  LEF abstract with supply pins at the bumps
# ==============================================================

set design didgeridoo_ru

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==============================================================
# Signal pins
# ==============================================================

# write_abstract_lef gives the header and the signal pins. Its supply
# pins (every M9 strap) and its obstructions (one box over each occupied
# layer, signal pins included) are replaced below.
set raw [file tempfile raw_name .lef]
close $raw
write_abstract_lef -bloat_occupied_layers $raw_name
set file [open $raw_name]
set raw_lines [split [read $file] \n]
close $file
file delete $raw_name

set header {}
set signal_pins {}
set pin {}
foreach line $raw_lines {
    if {[regexp {^\s*PIN (\S+)} $line]} {
        set pin [list $line]
        set supply 0
    } elseif {[llength $pin]} {
        lappend pin $line
        if {[regexp {USE (POWER|GROUND)} $line]} { set supply 1 }
        if {[regexp {^\s*END (\S+)} $line]} {
            if {!$supply} { lappend signal_pins {*}$pin }
            set pin {}
        }
    } elseif {![llength $signal_pins]} {
        lappend header $line
    }
}
if {![llength $signal_pins] || ![regexp {MACRO } [join $header]]} {
    utl::error FLW 20 "write_abstract_lef gave no macro or no signal pins"
}

# ==============================================================
# Geometry helpers
# ==============================================================

proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / $dbu}]]
}

proc rect_line {box} {
    return "        RECT  [join [lmap value $box { microns $value }]] ;"
}

proc swap {box} {
    lassign $box x0 y0 x1 y1
    return [list $y0 $x0 $y1 $x1]
}

# The free parts of a box around holes, in slabs across the given axis.
# Each hole edge starts a slab, so a hole covers a slab fully or not at all.
proc free_parts {box holes axis} {
    if {$axis eq "y"} {
        set box   [swap $box]
        set holes [lmap hole $holes { swap $hole }]
    }
    lassign $box bx0 by0 bx1 by1
    set edges [list $bx0 $bx1]
    foreach hole $holes {
        lappend edges [expr {max($bx0, min($bx1, [lindex $hole 0]))}] [expr {max($bx0, min($bx1, [lindex $hole 2]))}]
    }
    set edges [lsort -integer -unique $edges]
    set parts {}
    set previous {}
    set last     {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set blocked {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $x0 && $hx1 >= $x1} { lappend blocked [list $hy0 $hy1] }
        }
        set free {}
        set y $by0
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span low high
            if {$low > $y} { lappend free [list $y [expr {min($low, $by1)}]] }
            set y [expr {max($y, $high)}]
        }
        if {$y < $by1} { lappend free [list $y $by1] }
        # Slabs with the same free spans merge into one
        if {$free eq $previous} {
            foreach index $last { lset parts $index 2 $x1 }
        } else {
            set last {}
            foreach span $free {
                lappend last [llength $parts]
                lappend parts [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
            }
            set previous $free
        }
    }
    if {$axis eq "y"} {
        set parts [lmap part $parts { swap $part }]
    }
    return $parts
}

proc fewest_parts {box holes} {
    set across [free_parts $box $holes x]
    set along  [free_parts $box $holes y]
    return [expr {[llength $across] <= [llength $along] ? $across : $along}]
}

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# ==============================================================
# Supply pins at the bump sites
# ==============================================================

# Bump sites of the block specification, section 9.2: rows at the
# core's centre and 50 um either side, columns 25 and 75 um either side
# of the centre, the rule by which make feed-points places the feed
# points. They are taken from the core here, as offsets from its
# lower-left corner, so that they follow the outline. The sites of a
# row alternate between the rails, starting with VDD at the first
# column of the lowest row. Each pad footprint joins the M9 straps of
# its net that lie wholly inside it.
set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set bump_columns {}
foreach offset {-75.0 -25.0 25.0 75.0} { lappend bump_columns [expr {$core_width / 2 + $offset}] }
set bump_rows {}
foreach offset {-50.0 0.0 50.0} { lappend bump_rows [expr {$core_height / 2 + $offset}] }
set pad          25.0

set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} { dict lappend straps $net,$layer [box_list $box] }
        }
    }
}

set ports {VDD {} VSS {}}
foreach y $bump_rows row {0 1 2} {
    foreach x $bump_columns column {0 1 2 3} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x0  [expr {round(([$core xMin] + ($x - $pad / 2) * $dbu))}]
        set x1  [expr {round(([$core xMin] + ($x + $pad / 2) * $dbu))}]
        set y0  [expr {round(([$core yMin] + ($y - $pad / 2) * $dbu))}]
        set y1  [expr {round(([$core yMin] + ($y + $pad / 2) * $dbu))}]
        set port {}
        foreach strap [dict get $straps $net,M9] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 < $y1 && $sy1 > $y0} {
                lappend port [list $sx0 [expr {max($sy0, $y0)}] $sx1 [expr {min($sy1, $y1)}]]
            }
        }
        if {![llength $port]} {
            utl::error FLW 21 "no $net strap on M9 under the bump at $x, $y"
        }
        dict lappend ports $net $port
    }
}

# ==============================================================
# Obstructions
# ==============================================================

# M1 to M7 are blocked over the whole die, since signal wires also run
# in the margin outside the core. Each signal pin keeps a notch of one
# spacing around it, so that it can be reached from the die edge.
set die_box [box_list $die]
set notches {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer   [$box getTechLayer]
            set spacing [$layer getSpacing]
            lassign [box_list $box] x0 y0 x1 y1
            dict lappend notches [$layer getName] [list \
                [expr {max([$die xMin], $x0 - $spacing)}] [expr {max([$die yMin], $y0 - $spacing)}] \
                [expr {min([$die xMax], $x1 + $spacing)}] [expr {min([$die yMax], $y1 + $spacing)}]]
        }
    }
}

set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set holes [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]
    dict set obstructions $layer [fewest_parts $die_box $holes]
}

# M8 and M9 as the grid leaves them: every M8 strap, and each M9 strap
# less the parts that are pins.
set parts {}
foreach net {VDD VSS} {
    lappend parts {*}[dict get $straps $net,M8]
}
dict set obstructions M8 $parts
set parts {}
foreach net {VDD VSS} {
    set pins [concat {*}[dict get $ports $net]]
    foreach strap [dict get $straps $net,M9] {
        set holes {}
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$px0 == [lindex $strap 0] && $px1 == [lindex $strap 2]} { lappend holes $pin }
        }
        lappend parts {*}[free_parts $strap $holes y]
    }
}
dict set obstructions M9 $parts

# ==============================================================
# Abstract
# ==============================================================

set lines $header
lappend lines {*}$signal_pins
foreach {net use} {VDD POWER VSS GROUND} {
    lappend lines "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;"
    foreach port [dict get $ports $net] {
        lappend lines "    PORT" "      LAYER M9 ;"
        foreach box $port { lappend lines [rect_line $box] }
        lappend lines "    END"
    }
    lappend lines "  END $net"
}
lappend lines "  OBS"
dict for {layer boxes} $obstructions {
    lappend lines "    LAYER $layer ;"
    foreach box $boxes { lappend lines [rect_line $box] }
}
lappend lines "  END" "END $design" "" "END LIBRARY"

set file [open $::env(VIEWS_LEF) w]
puts $file [join $lines \n]
close $file
puts [format "Abstract: %d signal pins, VDD %d and VSS %d bump ports, obstructions %s" \
    [llength [lsearch -all -regexp $signal_pins {^\s*PIN }]] [llength [dict get $ports VDD]] [llength [dict get $ports VSS]] \
    [join [dict values [dict map {layer boxes} $obstructions { format "%s %d" $layer [llength $boxes] }]] ", "]]
