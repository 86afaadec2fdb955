# ==============================================================
# early_ir.tcl  Static IR drop of the power grid before placement
# ==============================================================

set design    didgeridoo_ru
set platform  $::env(FLOW_HOME)/platforms/asap7
set macros    {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}

# The thread count is the one on openroad's command line (THREADS in the
# Makefile, 2 for the views and checks), so a session runs as it was started.

# ==============================================================
# Typical views
# ==============================================================

# Sign-off takes IR drop at the typical corner and 0.7 V, so this check
# does too.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
                   OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                   SEQ_%s_TT_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db build/pdn/$design.odb
set ::env(SIGNOFF_CORNER) TT
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set supply 0.7

# ==============================================================
# Feed points and macro power
# ==============================================================

# The feed points and the added macro power are those of sign-off, read
# from its configuration and limits, so that both analyses see one model.
proc toml_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set config [toml_text signoff/didgeridoo_ru.toml]
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $config -> block_text]} {
        utl::error FLW 11 "No power.sources.$net in signoff/didgeridoo_ru.toml"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $block_text]
    if {[llength $points] == 0} { utl::error FLW 12 "No M9 feed points for $net" }
    set file [open build/pdn/early_$net.vsrc w]
    foreach {match x y} $points {
        puts $file [format "%.3f, %.3f, 1.6, %.2f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $file
    puts "Feed points $net: [expr {[llength $points] / 3}]"
}

set macro_mw [dict create]
foreach {match master milliwatts} [regexp -all -inline {macro_mw\.(\w+)\s*=\s*([0-9.]+)} \
                                        [toml_text signoff/didgeridoo_ru.limits.toml]] {
    dict set macro_mw $master $milliwatts
}
puts "Added macro power (mW): $macro_mw"

# ==============================================================
# Cells and activity
# ==============================================================

# The cells are spread and legalized by a quick placement that is not
# kept, since the drop needs each cell's current on a row.
global_placement -density 0.6 -overflow 0.3
detailed_placement
estimate_parasitics -placement

# There is no clock tree yet, so the registers see the clock edge of a
# built tree rather than the slew of one net with 10,000 loads, whose
# internal power alone came to 0.85 W.
set_clock_transition 25 [all_clocks]

# Mean toggle rates of the workload run of sign-off (run 16 in the run
# record), in transitions a clk cycle: 0.071 at cell outputs and 0.052 at
# register outputs.
set_power_activity -global -activity 0.071
set_power_activity -input -activity 0.071
set_power_activity -pins [get_pins -of_objects [all_registers] -filter "direction == output"] -activity 0.052
report_power

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $macros $master] < 0} continue
    set cell  [get_cells [$inst getName]]
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    if {[dict exists $macro_mw $master]} {
        set watts [expr {$watts + 1e-3 * [dict get $macro_mw $master]}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    puts [format "Macro %-44s %-20s %.3f mW" [$inst getName] $master [expr {1e3 * $watts}]]
}

# ==============================================================
# Drop
# ==============================================================

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Until the tree is built, the core multiplexer drives every register
# from one spot, and its 1.9 mW lands on two rail segments, which read
# 100 mV in a trial (run 18 in the run record). The drop is given over
# the whole core and away from that spot, and sign-off judges the limit.
lassign [[$block findInst u_clkmux.u_mux] getLocation] root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc build/pdn/early_$net.vsrc \
        -voltage_file build/pdn/early_$net.voltage.csv -error_file build/pdn/early_$net.errors
    set file [open build/pdn/early_$net.voltage.csv]
    set worst(all)   0.0
    set worst(away)  0.0
    set where(all)   ""
    set where(away)  ""
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set volts  [lindex $fields end]
        if {![string is double -strict $volts]} continue
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set x [lindex $fields 3]
        set y [lindex $fields 4]
        set groups [expr {hypot($x - $root_x, $y - $root_y) > 10.0 ? {all away} : {all}}]
        foreach group $groups {
            if {$drop > $worst($group)} { set worst($group) $drop; set where($group) [lrange $fields 0 4] }
        }
    }
    close $file
    if {$where(all) eq ""} { utl::error FLW 13 "No voltages in build/pdn/early_$net.voltage.csv" }
    foreach group {all away} label {"whole core" "10 um or more from the multiplexer"} {
        puts [format "Early IR drop %s, %s: %.2f mV, %.2f%% of %.2f V at %s" $net $label \
            [expr {1e3 * $worst($group)}] [expr {100 * $worst($group) / $supply}] $supply $where($group)]
    }
}
