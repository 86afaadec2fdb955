# ==============================================================
# views_sdc_lost_clock.tcl  Mode SDC without the APB clock
# ==============================================================
# expect FAIL clocks
# The create_clock of pclk is left out of the written SDC, so the read
# back has two clocks where the flow had three.

set lines [split $sdc_text \n]
set sdc_text [join [lsearch -all -inline -not $lines {create_clock -name pclk *}] \n]
puts "Fault: create_clock of pclk removed"
