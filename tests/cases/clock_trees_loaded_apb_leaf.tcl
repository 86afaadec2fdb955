# ==============================================================
# clock_trees_loaded_apb_leaf.tcl  One APB leaf net loaded with 400 fF
# ==============================================================
# expect FAIL apb_skew
# The registers on one leaf of the APB tree see their clock late, so the
# APB tree's skew must exceed its bound, which the clean tree meets with
# room to spare.

set register [lindex [get_cells -hierarchical -filter "ref_name =~ SDFH*" u_apb.wait_count*] 0]
set leaf     [get_nets -of_objects [get_pins -of_objects $register -filter "lib_pin_name == CLK"]]
set_load 400 $leaf
puts "Fault: 400 fF on [get_full_name $leaf]"
