# ==============================================================
# scan_enable_early_select.tcl  Clock select fed ahead of the scan_en tree
# ==============================================================
# expect FAIL select_rise
# The AND gate that makes the core multiplexer's select takes scan_en
# from the port's input buffer instead of its branch of the scan_en tree.
# The select then moves before the tck fall has reached the multiplexer,
# and a rising scan_en lets a sliver of the last tck pulse onto the core
# tree.

set block [ord::get_db_block]

proc port_buffer_net {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { return [$output getNet] }
        }
    }
    error "no input buffer on $port"
}

set scan_en_net   [port_buffer_net $block scan_en]
set test_mode_net [port_buffer_net $block test_mode]

set select_gate ""
foreach iterm [[$block findNet shift_select] getITerms] {
    if {[$iterm isOutputSignal]} { set select_gate [$iterm getInst] }
}
foreach iterm [$select_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $test_mode_net} {
        puts "INFO fault        [$select_gate getName]/[[$iterm getMTerm] getName] moved from [[$iterm getNet] getName] to [$scan_en_net getName]"
        $iterm disconnect
        $iterm connect $scan_en_net
    }
}
