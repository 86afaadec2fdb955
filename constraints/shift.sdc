# ==============================================================
# shift.sdc  Scan shift on tck
# ==============================================================

# Mode pins
# test_mode and scan_en high switch both clock multiplexers to tck and open every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Shift holds the scan multiplexers on their scan input.
set_case_analysis 1 [get_ports scan_en]

set core_clock  tck
set apb_clock   tck
set test_pins   held

source [file join [file dirname [info script]] common.sdc]

# In shift the core runs on tck, so reset assertion is bounded by one tck
# period in place of the core period of common.sdc. The later constraint
# on the same port replaces the earlier one.
set_max_delay 20000 -ignore_clock_latency -from [get_ports rst_n]

# scan_en is held at 1, so every scan flop takes SI: the kit's SDFH cells
# compute (SE & SI) | (!SE & D), and D is not sampled in this mode. Their
# views give the D checks no condition on SE, so hold from registers to
# those D pins is not checked here; setup to them stays timed, and so
# does hold from the ports, which keep their checks in every mode. The
# scan shift check of the project shifts a flush and a pattern through
# every chain of the final netlist, which shows that shift takes SI alone.
set_false_path -hold -from [all_registers] \
    -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
