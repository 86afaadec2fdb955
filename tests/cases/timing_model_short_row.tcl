# ==============================================================
# timing_model_short_row.tcl  Output tables one load short
# ==============================================================
# expect FAIL liberty
# Every clock-to-output table loses its last value, the heaviest load,
# while the template keeps all its indices. OpenSTA reads the file with
# a warning for each table. tclsh tests/cases/timing_model_short_row.tcl good.lib bad.lib

lassign $argv good bad
set in [open $good]
set out [open $bad w]
set shortened 0
while {[gets $in line] >= 0} {
    if {[regexp {^(\s*(?:cell|rise|fall)_(?:rise|fall|transition) \(delay_\w+\) \{ values \(")([-0-9., ]+)("\); \})$} $line -> head numbers tail]} {
        set line $head[join [lrange [lmap value [split $numbers ,] { string trim $value }] 0 end-1] {, }]$tail
        incr shortened
    }
    puts $out $line
}
close $in
close $out
if {!$shortened} { error "no clock-to-output table found in $good" }
puts "Fault: $shortened clock-to-output tables one value short"
