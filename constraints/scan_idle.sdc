# ==============================================================
# scan_idle.sdc  Scan pins in the modes that hold scan_en at 0
# ==============================================================
# Sourced by the func, capture and mbist files after common.sdc.
#
# With scan_en held at 0, every scan multiplexer takes its D input:
# scan_in reaches no register that samples it, and scan_out carries the
# tail of a chain that the tester samples only in shift. Both keep the
# 8 ns tck budget of the test ports, which the 1176 ps bound between tck
# and clk in common.sdc cannot meet, so their paths are bounded by that
# budget and one core period.
set_max_delay 9176 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 9176 -ignore_clock_latency -to   [get_ports {scan_out[*]}]
