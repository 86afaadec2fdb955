# ==============================================================
# mbist.sdc  Memory BIST at core speed
# ==============================================================

# Mode pins
# The BIST runs with both test pins low, on the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, which opens the scan multiplexers' functional input.
set_case_analysis 0 [get_ports scan_en]

set core_clock  clk
set apb_clock   pclk
set test_pins   held

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_idle.sdc]
