# ==============================================================
# corners.tcl  Slow and fast libraries for the back end
# ==============================================================

set design    didgeridoo_ru
set platform  $::env(FLOW_HOME)/platforms/asap7
set macros    {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}

# The thread count is the one on openroad's command line (THREADS in the
# Makefile, 2 for the views and checks), so a session runs as it was started.

# ==============================================================
# Libraries
# ==============================================================

# The SRAMs have one typical view, which serves both corners under the
# 10% derate of the SDC. The sequential views come from
# flow/clock_gate_views.sh, which keeps the clock gates' rising arc under
# case analysis.
source $platform/liberty_suppressions.tcl
set seq_views build/lib
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
        }
        read_liberty -corner $corner $seq_views/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# ==============================================================
# Parasitics and routing layers
# ==============================================================

# M8 and M9 get the extraction rules' resistance, which the kit leaves out.
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# ==============================================================
# Cells barred from repair
# ==============================================================

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
# The RVT HB4xp67 comes last, as the longest delay of one cell, so that
# the long shift hops between gated branches take fewer hold cells.
set hold_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                    HB4xp67_ASAP7_75t_R}

# ==============================================================
# Reports
# ==============================================================

# Setup and hold at each corner, in ps
proc report_corners {title} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line  [format "%-10s %-5s" $title $corner]
        foreach check {max min} {
            append line [format "  %s wns %7.1f tns %9.1f" [expr {$check eq "max" ? "setup" : "hold"}] \
                [expr {1e12 * min(0, [sta::worst_slack_scene $scene $check])}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
        }
        puts $line
    }
}
