# ==============================================================
# eco_route.tcl  Routing of the closing repair, and its timing after
# ==============================================================
# Loads no database itself. Each detailed routing runs in a session of
# flow/eco_dr.tcl on the database that eco.tcl wrote after its edits, and
# one session is expected. Should the router still stop on a pin without
# access point (DRT-1231), the signal nets of that pin's cell lose their
# wires in the next session as well, and routing starts again from the
# same database, up to four sessions. The cells named accumulate from
# session to session.
# The repaired database is then extracted and every mode timed again.

source flow/eco_common.tcl

set unrouted build/eco/unrouted.odb
if {[file exists $unrouted]} {
    set cells {}
    for {set attempt 1} {1} {incr attempt} {
        set log build/eco/route_$attempt.log
        set ::env(ECO_DR_IN)    $unrouted
        set ::env(ECO_DR_CELLS) [dict keys $cells]
        set ::env(ECO_DR_OUT)   build/eco/$design.odb
        if {![catch {exec openroad -no_init -exit -threads 12 flow/eco_dr.tcl >& $log}]} {
            puts "ECO route: session $attempt routed, see $log"
            if {$attempt > 1} { puts "ECO route: the guard took [expr {$attempt - 1}] extra sessions" }
            break
        }
        set stream [open $log]
        set text [read $stream]
        close $stream
        set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set pin }]]
        if {![llength $pins] || $attempt == 4} {
            utl::error FLW 47 "detailed routing session $attempt stopped, see $log"
        }
        foreach pin $pins {
            dict set cells [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
            puts "ECO route: guard acts, session $attempt stopped on $pin without access point (DRT-1231)"
        }
    }
    set markers [count_markers build/eco/drc.rpt]
    puts "ECO route: router markers after the last pass: $markers"
} elseif {[file exists build/eco/$design.odb]} {
    puts "ECO route: nothing was repaired, the routed database passes through"
} else {
    utl::error FLW 48 "eco.tcl wrote neither $unrouted nor build/eco/$design.odb"
}

extract build/eco/$design.odb after
time_modes build/eco/$design.odb after
summarize after
print_worst after
