# ==============================================================
# views_sdc_renamed_pin.tcl  Case analysis on a renamed flop
# ==============================================================
# expect FAIL objects
# The BIST run flag carries another name in the written SDC, as after
# a netlist change, so its case analysis matches no pin.

set sdc_text [string map {u_mbist.running u_mbist.run_flag} $sdc_text]
puts "Fault: u_mbist.running renamed to u_mbist.run_flag"
