# ==============================================================
# mbist.sdc  Memory BIST at core speed
# ==============================================================

# Mode pins
# The BIST runs with both test pins low, on the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, which opens the scan multiplexers' functional input.
set_case_analysis 0 [get_ports scan_en]

# BIST starts only while rst_n is low, which holds the functional logic in
# reset for the whole run, so the run flag and every macro select are held
# set and the macro multiplexers pass the BIST side.
set_case_analysis 0 [get_pins {u_mbist.running$_SDFF_PN0_/QN}]
set_case_analysis 0 [get_pins {u_mbist.selected[*]$_SDFFE_PN0P_/QN}]

set core_clock  clk
set apb_clock   pclk
set test_pins   held

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_idle.sdc]
