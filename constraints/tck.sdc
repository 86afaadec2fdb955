# ==============================================================
# tck.sdc  The tck waveform that the tester applies
# ==============================================================
# Read by common.sdc, and so by every mode and by the layout sessions, and
# by the STIL writer (scripts/stil_write.py), which takes the three values
# below from this file. Each line is 'set NAME VALUE' in ps.
#
# tck falls at the start of each 20 ns tester period and rises 14 ns into
# it, high for 30% of the period. The tester changes tap_tms, tap_tdi,
# scan_in, test_mode and scan_en at the falling edge, 6 ns after the rise
# that the port budget counts from, so inside its 8 ns; it strobes tap_tdo
# and scan_out 8 ns into the period, 14 ns after that rise, past the 12 ns
# that the 8 ns output budget leaves before the next rise. A 50% tck with
# its rise at 10 ns would put the inputs 2 ns outside the input budget.
# TDO, launched at the falling edge, then has 6 ns to the point that its
# budget names and 8 ns to the strobe.
set tck_period 20000
set tck_rise   14000
set tck_fall   20000
