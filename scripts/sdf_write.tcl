# ==============================================================
# sdf_write.tcl  SDF of the final database at one corner
# ==============================================================
# SDF_DESIGN=X.odb SDF_CORNER=SS|FF SDF_MODE=mbist|capture SDF_SPEF=X.spef
# SDF_OUT=X.sdf openroad -exit scripts/sdf_write.tcl

set corner   $::env(SDF_CORNER)
set mode     $::env(SDF_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}

if {$corner ni {SS FF}} {
    puts "Error: corner $corner is neither SS nor FF"
    exit 1
}

# ==============================================================
# Libraries of one corner
# ==============================================================

# One corner to a session, because a second corner in the same session
# would put its delays into the min and max triples of the first.
source $platform/liberty_suppressions.tcl
set seq_views [expr {[info exists ::env(SDF_SEQ_VIEWS)] ? $::env(SDF_SEQ_VIEWS) : "build/lib"}]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
    read_liberty $seq_views/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ==============================================================
# Design, mode and parasitics
# ==============================================================

# The SDC places the port budgets at the mean clock arrival when it is
# read, so the parasitics come first, and again after it for its loads.
read_db $::env(SDF_DESIGN)
read_spef $::env(SDF_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)

# ==============================================================
# Delays
# ==============================================================

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min

file mkdir [file dirname $::env(SDF_OUT)]
write_sdf -digits 4 -include_typ -no_timestamp $::env(SDF_OUT)
puts "SDF of $corner in $mode written to $::env(SDF_OUT)"
