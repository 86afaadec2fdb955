# ==============================================================
# scan_shift_skip_flop.tcl  Chain 5 stitched past its first flop
# ==============================================================
# expect FAIL chain5
# The second flop of chain 5 takes scan_in[5] directly, so the chain
# is one flop shorter than its order says and its polarity turns.

set block [ord::get_db_block]

# The SI pin that a net feeds, through any buffers and hold cells
proc scan_sink {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB)} $master]} {
            set found [scan_sink [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set head   [[$block findBTerm {scan_in[5]}] getNet]
set first  [scan_sink $head]
set second [scan_sink [[[$first getInst] findITerm QN] getNet]]
$second disconnect
$second connect $head
puts "Fault: [[$second getInst] getName] now takes scan_in\[5\] past [[$first getInst] getName]"
