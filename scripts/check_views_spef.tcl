# ==============================================================
# check_views_spef.tcl  Hand-off SPEF read back on the final database
# ==============================================================
# CHECK_DESIGN=X.odb CHECK_SPEF=X.spef [CHECK_FAULT=case.tcl] openroad -exit scripts/check_views_spef.tcl

source flow/setup.tcl
set_thread_count 2

set failed 0

proc result {item ok message} {
    global failed
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    if {!$ok} { incr failed }
}

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# A bad case may point spef at an edited copy
set spef $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}

# ==============================================================
# Header
# ==============================================================

set file [open $spef]
set header {}
while {[gets $file line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
    if {[regexp {^\*(\w+)\s+(.*)$} $line -> key value]} { dict set header $key [string trim $value {" }] }
}
close $file
set named [expr {[dict exists $header DESIGN] ? [dict get $header DESIGN] : "none"}]
result header [expr {$named eq [$block getName] && [dict exists $header T_UNIT] && [dict exists $header C_UNIT]}] \
    "design $named, units [expr {[dict exists $header C_UNIT] ? [dict get $header C_UNIT] : "none"}]"

# ==============================================================
# Annotation
# ==============================================================

set status [catch {tee -variable log -quiet [list read_spef $spef]} message]
if {$spef ne $::env(CHECK_SPEF)} { file delete $spef }
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
if {$status || $warnings} {
    result annotation 0 "read_spef: [expr {$status ? $message : "$warnings warnings, first [lindex [regexp -inline -line {^\[(?:WARNING|ERROR) .*$} $log] 0]"}]"
} else {
    tee -variable report -quiet { report_parasitic_annotation -report_unannotated }

    # A driver without a net, or a port whose net reaches nothing (an
    # unused input), has no wire and so no parasitics.
    set unannotated {}
    set partial     -1
    set listed      {}
    set section     ""
    foreach line [split $report \n] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set unannotated $count
            set section full
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            set section partial
        } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
            if {$section ne "full"} { set partial -1; break }
            lappend listed $pin
        } elseif {[string trim $line] ne ""} {
            result annotation 0 "unparsed report line: $line"
            set partial -1
            break
        }
    }
    set missing {}
    set unwired 0
    foreach pin $listed {
        if {[regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name] && [$block findInst $inst_name] ne "NULL"} {
            set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
        } elseif {[$block findBTerm $pin] ne "NULL"} {
            set net [[$block findBTerm $pin] getNet]
        } else {
            lappend missing $pin
            continue
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr unwired
        } else {
            lappend missing $pin
        }
    }
    set spef_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr spef_nets }
    }
    result annotation [expr {$unannotated ne "" && $partial == 0 && ![llength $missing] && [llength $listed] == $unannotated}] \
        [format "%d routed signal nets, %s drivers unannotated (%d with no net or no load), %s partially, %d missing%s" \
            $spef_nets $unannotated $unwired $partial [llength $missing] \
            [expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]]
}

# ==============================================================
# Verdict
# ==============================================================

if {$failed} {
    puts "$failed item(s) failed"
    exit 1
}
puts "All items passed"
exit 0
