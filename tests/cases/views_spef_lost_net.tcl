# ==============================================================
# views_spef_lost_net.tcl  SPEF without the rld_valid net
# ==============================================================
# expect FAIL annotation
# The parasitics of the routed net rld_valid are cut from a copy of the
# SPEF, as a writer that dropped one net would.

set source [open $spef]
set copy   [file tempfile copy_name .spef]
set index  ""
set skip   0
while {[gets $source line] >= 0} {
    if {$index eq ""} {
        regexp {^\*(\d+) rld_valid$} $line -> index
    } elseif {[regexp "^\\*D_NET \\*$index " $line]} {
        set skip 1
    }
    if {!$skip} { puts $copy $line }
    if {$skip && $line eq "*END"} { set skip 0 }
}
close $source
close $copy
puts "Fault: D_NET *$index (rld_valid) cut from $spef"
set spef $copy_name
