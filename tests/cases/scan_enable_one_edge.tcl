# ==============================================================
# scan_enable_one_edge.tcl  First capture pulse on the sampling edge
# ==============================================================
# expect FAIL fall_pulse
# A pulse controller that opened its gate on the clk edge that samples
# scan_en low would leave the scan_en tree no whole clk period, so the
# scan enables of the core flops still carry shift at the first pulse.

set pulse_periods 0
