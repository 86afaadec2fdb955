# ==============================================================
# views_netlist.tcl  Hand-off netlists of the final database
# ==============================================================

set design didgeridoo_ru
set_thread_count 2

read_db $::env(VIEWS_DB)

# Physical-only cells as in the final stage
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}

# The netlist with the physical cells also carries their supply pins,
# since taps and fillers connect to nothing else.
write_verilog -remove_cells $physical $::env(VIEWS_OUT)/$design.v
write_verilog -include_pwr_gnd $::env(VIEWS_OUT)/${design}_physical.v
