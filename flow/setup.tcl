# ==============================================================
# setup.tcl  Libraries, parasitics and threads for each stage
# ==============================================================

set design    didgeridoo_ru
set platform  $::env(FLOW_HOME)/platforms/asap7
set macros    {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}

# The thread count is the one on openroad's command line (THREADS in the
# Makefile, 2 for the views and checks), so a session runs as it was started.

# ==============================================================
# Libraries, slow corner
# ==============================================================

source $platform/liberty_suppressions.tcl
# The sequential views come from flow/clock_gate_views.sh, which keeps
# the clock gates' rising arc under case analysis.
set seq_views build/lib
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
    read_liberty $seq_views/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ==============================================================
# Layout views
# ==============================================================

proc read_layout_views {} {
    global platform macros
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# ==============================================================
# Parasitics and routing layers
# ==============================================================

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # M8 and M9 carry only power and have no resistance in the kit's
    # setRC.tcl, which stops the drop analysis. Values of the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# ==============================================================
# Cells barred from repair
# ==============================================================

# The kit's list, with the scan and clock gate cells that the flow places itself.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
