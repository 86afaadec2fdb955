# ==============================================================
# eco_dr.tcl  Detailed routing of the closing repair, in a session of its own
# ==============================================================
# Reads the database that eco.tcl wrote after its edits and global route,
# takes the wires off the signal nets of the cells named, and routes.
#   ECO_DR_IN     database to read (build/eco/unrouted.odb)
#   ECO_DR_CELLS  cells whose signal nets lose their wires first, or empty
#   ECO_DR_OUT    database to write once routing ends

source flow/corners.tcl

read_db $::env(ECO_DR_IN)
set block [ord::get_db_block]

# A pin whose net is already routed gets no new access point, so the
# router stopped with DRT-1231 on the SE pin of a register beside new
# hold cells (run 24). Its cell's signal nets are routed again; the clock
# net keeps its wires, so the tree stays as it was timed.
set nets {}
foreach name $::env(ECO_DR_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 46 "no cell $name in $::env(ECO_DR_IN)" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set nets [$net getName] 1 }
    }
}
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO route: [dict size $nets] nets of [llength $::env(ECO_DR_CELLS)] named cells lose their wires"

# The same fixed count as the routing stage, so the routes repeat
set_thread_count 12
detailed_route -output_drc build/eco/drc.rpt -drc_report_iter_step 10 -verbose 1
global_connect
write_db $::env(ECO_DR_OUT)
