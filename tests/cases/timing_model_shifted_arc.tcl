# ==============================================================
# timing_model_shifted_arc.tcl  Clock-to-output times 25 ps late
# ==============================================================
# expect FAIL setup
# Every clock-to-output time of the model is moved 25 ps later, about what
# a clock pin driver adds when the model counts it and the chip counts it
# again. tclsh tests/cases/timing_model_shifted_arc.tcl good.lib bad.lib

lassign $argv good bad
set in [open $good]
set out [open $bad w]
set shifted 0
while {[gets $in line] >= 0} {
    if {[regexp {^(\s*cell_(?:rise|fall) \(delay_\w+\) \{ values \(")([-0-9., ]+)("\); \})$} $line -> head numbers tail]} {
        set numbers [lmap value [split $numbers ,] { format %.4f [expr {$value + 25.0}] }]
        set line $head[join $numbers {, }]$tail
        incr shifted
    }
    puts $out $line
}
close $in
close $out
if {!$shifted} { error "no clock-to-output table found in $good" }
puts "Fault: $shifted clock-to-output tables moved 25 ps later"
