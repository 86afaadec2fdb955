# ==============================================================
# timing_model_open_table.tcl  Constraint tables without semicolon
# ==============================================================
# expect FAIL liberty
# The values of every setup and hold table lack their closing semicolon.
# OpenSTA reads such a file without a word, and yosys refuses it.
# tclsh tests/cases/timing_model_open_table.tcl good.lib bad.lib

lassign $argv good bad
set in [open $good]
set out [open $bad w]
set opened 0
while {[gets $in line] >= 0} {
    if {[regsub {^(\s*(?:rise|fall)_constraint \(constraint_\w+\) \{ values \(.*\));( \})$} $line {\1\2} line]} {
        incr opened
    }
    puts $out $line
}
close $in
close $out
if {!$opened} { error "no constraint table found in $good" }
puts "Fault: $opened constraint tables without their semicolon"
