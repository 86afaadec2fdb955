# ==============================================================
# loc_inverted_capture.tcl  Input register captures inverted data
# ==============================================================
# expect FAIL capture
# An inverter is put in front of the D pin of u_cmp_in.win_data[5], a
# flop on an ungated branch of the core tree whose D follows the held
# cmp_data[5], so both pulses load it inverted. A flop with a hold loop
# would not do: it would toggle on each pulse and end where it started.

set block  [ord::get_db_block]
set flop   [$block findInst {u_cmp_in.win_data\[5\]$_DFF_P_}]
set data   [$flop findITerm D]
set source [$data getNet]

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] loc_fault_inverter]
set inverted [odb::dbNet_create $block loc_fault_inverted]
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $inverted
$data disconnect
$data connect $inverted
puts "Fault: [$flop getName] takes its D pin through [$inverter getName]"
