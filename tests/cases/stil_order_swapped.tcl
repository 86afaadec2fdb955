# ==============================================================
# stil_order_swapped.tcl  Two flops of chain 3 swapped
# ==============================================================
# expect FAIL chain3
# Flops 10 and 11 of chain 3 trade places in the stitching, so the traced
# order no longer matches the flow's chain list.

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

set sink [scan_sink [[$block findBTerm {scan_in[3]}] getNet]]
for {set position 0} {$position < 10} {incr position} {
    set sink [scan_sink [[[$sink getInst] findITerm QN] getNet]]
}
set first  $sink
set second [scan_sink [[[$first getInst] findITerm QN] getNet]]
set third  [scan_sink [[[$second getInst] findITerm QN] getNet]]

set first_net  [$first getNet]
set second_net [$second getNet]
set third_net  [$third getNet]
$second disconnect
$second connect $first_net
$first disconnect
$first connect $third_net
$third disconnect
$third connect $second_net
puts "Fault: [[$second getInst] getName] now ahead of [[$first getInst] getName] in chain 3"
