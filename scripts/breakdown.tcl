# ==============================================================
# breakdown.tcl  Masters, instances and pins of a database
# ==============================================================

read_db $::env(BREAKDOWN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL database $::env(BREAKDOWN_DB) holds no block"
    exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Escapes dropped, so that the names read as the timer and sign-off print them
proc plain {name} {
    string map {\\ {}} $name
}

set out [open $::env(BREAKDOWN_CELLS) w]
puts $out [join [list design [$block getName] [$block getDbUnitsPerMicron]] \t]

# ==============================================================
# Masters in use
# ==============================================================

set used {}
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $used {
    puts $out [join [list master $name [$master getType] \
        [format %.4f [expr {[$master getWidth] / $dbu}]] [format %.4f [expr {[$master getHeight] / $dbu}]]] \t]
}

# ==============================================================
# Instances and their signal pins
# ==============================================================

set count 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    puts $out [join [list instance $name [[$inst getMaster] getName]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set mterm [$iterm getMTerm]
        puts $out [join [list pin $name [$mterm getName] [$mterm getIoType] [$mterm getSigType] [plain [$net getName]]] \t]
    }
    incr count
}

# The count closes the file, so that a cut dump is told from a whole one.
puts $out [join [list end $count] \t]
close $out
puts "INFO database [$block getName]: $count instances of [dict size $used] masters"
