# ==============================================================
# func.sdc  Functional mode
# ==============================================================

# Mode pins
# Both test pins are low in functional use, so the core tree carries clk and the APB tree pclk.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, which opens the scan multiplexers' functional input.
set_case_analysis 0 [get_ports scan_en]

# BIST starts only while rst_n is low and stops when the core leaves reset,
# so functional traffic never meets it: the BIST run flag is held clear,
# and the macro multiplexers pass the functional side.
set_case_analysis 1 [get_pins {u_mbist.running$_SDFF_PN0_/QN}]

set core_clock  clk
set apb_clock   pclk
set test_pins   held

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_idle.sdc]
