# ==============================================================
# capture.sdc  Launch-on-capture with OCC pulses
# ==============================================================

# Mode pins
# test_mode high keeps the APB logic on tck and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
# scan_en low lets the core multiplexer pass the OCC's clk pulses.
set_case_analysis 0 [get_ports scan_en]

# Core ports
# The chip's completion stage and register files are not clocked by this
# block's pulses. The tester holds the core inputs steady from before
# scan_en falls until after the last pulse, and does not strobe the core
# outputs in a capture. The ports still keep their functional budgets
# against clk, which bound the boundary paths more tightly than a held
# input or an unstrobed output needs.
set core_clock  clk
set apb_clock   tck
set test_pins   held

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_idle.sdc]
