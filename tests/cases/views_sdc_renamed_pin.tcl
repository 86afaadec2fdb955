# ==============================================================
# views_sdc_renamed_pin.tcl  Constraint on a renamed flop
# ==============================================================
# expect FAIL objects
# The first flop that the written SDC names by a pin carries another
# name, as after a netlist change, so every constraint on its pins
# matches no pin. The flop is found in the SDC itself, so that the case
# follows the netlist; an SDC that names no flop pin stops the case.

if {![regexp {get_pins \{([^\}/]+)/} $sdc_text -> flop]} {
    error "the written SDC names no flop pin"
}
set sdc_text [string map [list $flop ${flop}_renamed] $sdc_text]
puts "Fault: $flop renamed to ${flop}_renamed"
