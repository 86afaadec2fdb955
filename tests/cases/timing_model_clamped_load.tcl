# ==============================================================
# timing_model_clamped_load.tcl  Output tables flat beyond 10 fF
# ==============================================================
# expect FAIL setup_strong
# Every clock-to-output table repeats its 10 fF value at the heavier
# loads, as a model measured at the budgets' load alone would. The
# nominal point still matches the block, and a heavy load does not.
# tclsh tests/cases/timing_model_clamped_load.tcl good.lib bad.lib

lassign $argv good bad
set in [open $good]
set out [open $bad w]
set loads {}
set clamped 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*variable_2 : total_output_net_capacitance;} $line]} { set loads pending }
    if {$loads eq "pending" && [regexp {^\s*index_2 \("([-0-9., ]+)"\);} $line -> numbers]} {
        set loads [lmap value [split $numbers ,] { string trim $value }]
    }
    if {[regexp {^(\s*(?:cell|rise|fall)_(?:rise|fall|transition) \(delay_\w+\) \{ values \(")([-0-9., ]+)("\); \})$} $line -> head numbers tail]} {
        set numbers [split $numbers ,]
        set nominal [lsearch -exact -real $loads 10]
        if {$nominal < 0} { error "no 10 fF index among the loads '$loads'" }
        for {set at [expr {$nominal + 1}]} {$at < [llength $numbers]} {incr at} {
            lset numbers $at [lindex $numbers $nominal]
        }
        set line $head[join [lmap value $numbers { string trim $value }] {, }]$tail
        incr clamped
    }
    puts $out $line
}
close $in
close $out
if {!$clamped} { error "no clock-to-output table found in $good" }
puts "Fault: $clamped clock-to-output tables held at their 10 fF value beyond it"
