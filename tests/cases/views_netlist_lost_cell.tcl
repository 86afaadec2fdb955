# ==============================================================
# views_netlist_lost_cell.tcl  Netlist without one tie cell
# ==============================================================
# expect FAIL instances
# One tie cell is missing from the netlist as read back, so the count
# of its master falls one short of the database.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        puts "Fault: [$inst getName] removed"
        odb::dbInst_destroy $inst
        break
    }
}
