# ==============================================================
# feed_points.tcl  Core box and M9 straps of the power grid
# ==============================================================
# FEED_DESIGN=build/pdn/didgeridoo_ru.odb FEED_OUT=file openroad -exit scripts/feed_points.tcl

read_db $::env(FEED_DESIGN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

set out  [open $::env(FEED_OUT) w]
set core [$block getCoreArea]
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

set straps 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            puts $out "strap $net [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
            incr straps
        }
    }
}
close $out
if {!$straps} { error "no M9 strap in $::env(FEED_DESIGN)" }
puts "Feed points: $straps M9 straps written to $::env(FEED_OUT)"
