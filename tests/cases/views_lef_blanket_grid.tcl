# ==============================================================
# views_lef_blanket_grid.tcl  M8 blocked over the whole die
# ==============================================================
# expect FAIL obstruction
# The M8 straps of the obstruction give way to one box over the die,
# which would keep the chip's own M8 off the block.

set first [string first "    LAYER M8 ;\n" $lef_text]
set last  [string first "    LAYER M9 ;\n" $lef_text $first]
set size  [regexp -inline {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef_text]
set lef_text [string replace $lef_text $first [expr {$last - 1}] \
    "    LAYER M8 ;\n        RECT  0 0 [lindex $size 1] [lindex $size 2] ;\n"]
puts "Fault: M8 obstruction over the whole die"
