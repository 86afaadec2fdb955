# ==============================================================
# capture.sdc  Launch-on-capture with OCC pulses
# ==============================================================

# Mode pins
# test_mode high keeps the APB logic on tck and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
# scan_en low lets the core multiplexer pass the OCC's clk pulses.
set_case_analysis 0 [get_ports scan_en]

set core_clock  clk
set apb_clock   tck
set test_pins   held

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_idle.sdc]
