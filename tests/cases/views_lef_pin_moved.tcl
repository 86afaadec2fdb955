# ==============================================================
# views_lef_pin_moved.tcl  Reload pin one track off its place
# ==============================================================
# expect FAIL pins
# The rld_valid pin of the abstract moves 0.48 um east along the south
# edge, ten M5 tracks away from where the floorplan placed it.

set start [string first "PIN rld_valid\n" $lef_text]
set rect  [regexp -inline -start $start -indices {RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $lef_text]
lassign [lindex $rect 0] from to
lassign [string range $lef_text {*}[lindex $rect 1]] x0
lassign [string range $lef_text {*}[lindex $rect 3]] x1
set moved [format "RECT  %.3f %s %.3f %s ;" [expr {$x0 + 0.48}] \
    [string range $lef_text {*}[lindex $rect 2]] [expr {$x1 + 0.48}] [string range $lef_text {*}[lindex $rect 4]]]
set lef_text [string replace $lef_text $from $to $moved]
puts "Fault: rld_valid moved to $moved"
