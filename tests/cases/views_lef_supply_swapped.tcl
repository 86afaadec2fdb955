# ==============================================================
# views_lef_supply_swapped.tcl  Supply pins under the other rail
# ==============================================================
# expect FAIL supply
# VDD and VSS trade names, so each pin lies on the straps and bumps of
# the other rail.

set lef_text [string map {"PIN VDD" "PIN VSS" "END VDD" "END VSS" "USE POWER" "USE GROUND"
                          "PIN VSS" "PIN VDD" "END VSS" "END VDD" "USE GROUND" "USE POWER"} $lef_text]
puts "Fault: VDD and VSS pins swapped"
