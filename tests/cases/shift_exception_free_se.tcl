# ==============================================================
# shift_exception_free_se.tcl  One scan flop's SE left undriven
# ==============================================================
# expect FAIL se_constant
# The first scan flop's SE moves to a net of its own with no driver, so
# the shift case analysis no longer reaches it.

set block [ord::get_db_block]
set flop  ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set flop $inst; break }
}
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [odb::dbNet_create $block shift_fault_se]
puts "Fault: SE of [$flop getName] on the undriven net shift_fault_se"
