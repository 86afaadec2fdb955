# ==============================================================
# check_views_lef.tcl  LEF abstract against the final database
# ==============================================================
# CHECK_LEF=X.lef CHECK_DESIGN=X.odb CHECK_SOURCES=signoff/didgeridoo_ru.toml [CHECK_FAULT=case.tcl]
#   openroad -exit scripts/check_views_lef.tcl

set design    didgeridoo_ru
set platform  $::env(FLOW_HOME)/platforms/asap7
set failed    0

proc result {item ok message} {
    global failed
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    if {!$ok} { incr failed }
}

proc verdict {} {
    global failed
    if {$failed} {
        puts "$failed item(s) failed"
        exit 1
    }
    puts "All items passed"
    exit 0
}

# ==============================================================
# Abstract and database
# ==============================================================

# A bad case edits the text of the abstract before it is read
set file [open $::env(CHECK_LEF)]
set lef_text [read $file]
close $file
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}
set copy [file tempfile copy_name .lef]
puts -nonewline $copy $lef_text
close $copy

read_lef $platform/lef/asap7_tech_1x_201209.lef
set status [catch {read_lef $copy_name} message]
file delete $copy_name
set master [[ord::get_db] findMaster $design]
if {$status || $master eq "NULL"} {
    result outline 0 "abstract not read: [expr {$status ? $message : "no macro $design"}]"
    verdict
}

set final [odb::dbDatabase_create]
odb::read_db $final $::env(CHECK_DESIGN)
set block [[$final getChip] getBlock]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Positions agree to 5 nm
set tolerance 5

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc microns {box} {
    global dbu
    return "([join [lmap value $box { format %.3f [expr {$value / $dbu}] }] {, }])"
}

proc same_box {a b} {
    global tolerance
    foreach p $a q $b { if {abs($p - $q) > $tolerance} { return 0 } }
    return 1
}

proc inside {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer a0 b0 a1 b1
    expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}
}

proc overlap {a b} {
    lassign $a x0 y0 x1 y1
    lassign $b a0 b0 a1 b1
    expr {min($x1, $a1) > max($x0, $a0) && min($y1, $b1) > max($y0, $b0)}
}

# Whether the boxes cover the target wholly, on a grid of their edges
proc covered {target boxes} {
    lassign $target tx0 ty0 tx1 ty1
    set xs [list $tx0 $tx1]
    set ys [list $ty0 $ty1]
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $tx0)}]
        set y0 [expr {max($y0, $ty0)}]
        set x1 [expr {min($x1, $tx1)}]
        set y1 [expr {min($y1, $ty1)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set hit 0
            foreach box $clipped {
                if {[inside [list $x0 $y0 $x1 $y1] $box]} { set hit 1; break }
            }
            if {!$hit} { return 0 }
        }
    }
    return 1
}

proc edge_of {box} {
    global die tolerance
    lassign $box x0 y0 x1 y1
    if {abs($x0 - [$die xMin]) <= $tolerance} { return west }
    if {abs($y0 - [$die yMin]) <= $tolerance} { return south }
    if {abs($x1 - [$die xMax]) <= $tolerance} { return east }
    if {abs($y1 - [$die yMax]) <= $tolerance} { return north }
    return inside
}

# Obstructions of the abstract by layer
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [box_list $box]
}
proc obstructions_on {layer} {
    global obstructions
    expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}
}

# ==============================================================
# Outline
# ==============================================================

set width  [expr {[$master getWidth]}]
set height [expr {[$master getHeight]}]
set origin [$master getOrigin]
result outline [expr {[$master getType] eq "BLOCK" && $origin eq {0 0} &&
                      abs($width - [$die dx]) <= $tolerance && abs($height - [$die dy]) <= $tolerance}] \
    [format "%s %.3f x %.3f um, origin %s; die %.3f x %.3f um" [$master getType] \
        [expr {$width / $dbu}] [expr {$height / $dbu}] $origin [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

# ==============================================================
# Signal pins
# ==============================================================

# Pins stand on the edges that the floorplan gives their layers
set plan {M5 south M4 west}

set compared 0
set problems {}
set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lappend names $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend problems "$name missing"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        lappend problems "$name [$mterm getIoType]/[$mterm getSigType], database [$bterm getIoType]/[$bterm getSigType]"
    }
    set want {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend want [list [[$box getTechLayer] getName] [box_list $box]] }
    }
    set got {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend got [list [[$box getTechLayer] getName] [box_list $box]] }
    }
    set want [lsort $want]
    set got  [lsort $got]
    if {[llength $got] != [llength $want]} {
        lappend problems "$name [llength $got] shapes, database [llength $want]"
        continue
    }
    foreach shape $got expected $want {
        lassign $shape layer box
        lassign $expected want_layer want_box
        set edge [edge_of $box]
        if {$layer ne $want_layer || ![same_box $box $want_box]} {
            lappend problems "$name $layer [microns $box], database $want_layer [microns $want_box]"
        } elseif {![dict exists $plan $layer] || [dict get $plan $layer] ne $edge || [edge_of $want_box] ne $edge} {
            lappend problems "$name $layer on the $edge edge"
        } else {
            foreach blocked [obstructions_on $layer] {
                if {[overlap $box $blocked]} { lappend problems "$name under an obstruction"; break }
            }
        }
    }
    incr compared
}
foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni $names && [$mterm getSigType] ni {POWER GROUND}} {
        lappend problems "[$mterm getName] not in the database"
    }
}
result pins [expr {$compared > 0 && ![llength $problems]}] \
    [format "%d signal pins compared (name, direction, layer, edge, position to %d nm), %d problems%s" \
        $compared $tolerance [llength $problems] [expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]]

# ==============================================================
# Supply pins at the bumps
# ==============================================================

# Feed points of the sign-off IR analysis, one group under each bump
set sources {}
set file [open $::env(CHECK_SOURCES)]
set net ""
while {[gets $file line] >= 0} {
    if {[regexp {^sources\.(\w+) = \[} $line -> net]} continue
    if {$net ne "" && [regexp {^\s*\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?\s*$} $line -> layer x y]} {
        dict lappend sources $net [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    } elseif {$net ne "" && [regexp {^\]} $line]} {
        set net ""
    } elseif {$net ne ""} {
        result supply 0 "unparsed line in $::env(CHECK_SOURCES): $line"
        verdict
    }
}
close $file

# M9 straps of the database
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                dict lappend straps $net,[[$box getTechLayer] getName] [box_list $box]
            }
        }
    }
}

set problems {}
set summary {}
foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        lappend problems "no $use pin $net"
        continue
    }
    if {![dict exists $sources $net]} {
        lappend problems "no feed points of $net"
        continue
    }
    set points [dict get $sources $net]
    set used {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            incr shapes
            set fed 0
            set layer [[$shape getTechLayer] getName]
            set box   [box_list $shape]
            if {$layer ne "M9"} { lappend problems "$net shape on $layer"; continue }
            set on_strap 0
            foreach strap [dict get $straps $net,M9] {
                if {[inside $box $strap]} { set on_strap 1; break }
            }
            if {!$on_strap} { lappend problems "$net [microns $box] off its straps" }
            set index 0
            foreach point $points {
                lassign $point point_layer x y
                if {$point_layer eq $layer && [inside [list $x $y $x $y] $box]} { incr fed; dict set used $index 1 }
                incr index
            }
            if {!$fed} { lappend problems "$net [microns $box] holds no feed point" }
        }
    }
    set missed [expr {[llength $points] - [dict size $used]}]
    if {$missed} { lappend problems "$missed feed points of $net on no pin" }
    lappend summary "$net [llength [$mterm getMPins]] ports, $shapes shapes, [llength $points] feed points"
}
result supply [expr {![llength $problems]}] \
    [format "%s%s" [join $summary "; "] [expr {[llength $problems] ? "; [llength $problems] problems: [lrange $problems 0 4]" : ""}]]

# ==============================================================
# Obstructions
# ==============================================================

set problems {}
set core_box [box_list $core]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![covered $core_box [obstructions_on $layer]]} { lappend problems "$layer leaves part of the core open" }
}

# M8 and M9 show the straps, as obstruction or pin, and nothing beyond them
foreach layer {M8 M9} {
    set layer_straps [concat [dict get $straps VDD,$layer] [dict get $straps VSS,$layer]]
    set shown [obstructions_on $layer]
    foreach box $shown {
        set on_strap 0
        foreach strap $layer_straps {
            if {[inside $box $strap]} { set on_strap 1; break }
        }
        if {!$on_strap} { lappend problems "$layer obstruction [microns $box] off the straps" }
    }
    foreach net {VDD VSS} {
        set mterm [$master findMTerm $net]
        if {$mterm eq "NULL"} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq $layer} { lappend shown [box_list $shape] }
            }
        }
    }
    set hidden 0
    foreach strap $layer_straps {
        set near {}
        foreach box $shown { if {[overlap $box $strap]} { lappend near $box } }
        if {![covered $strap $near]} { incr hidden }
    }
    if {$hidden} { lappend problems "$hidden $layer straps not wholly shown" }
}
result obstruction [expr {![llength $problems]}] \
    [format "%s; %d problems%s" [join [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { format "%s %d" $layer [llength [obstructions_on $layer]] }] ", "] \
        [llength $problems] [expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]]

verdict
