# ==============================================================
# scan_stitch.tcl  Chains by placement, with lockup latches
# ==============================================================
# Sourced by place.tcl after global placement.

set chain_count  16
set block        [ord::get_db_block]
set db           [ord::get_db]
set lockup       [$db findMaster DLLx1_ASAP7_75t_L]

# ==============================================================
# Clock tree of each flop
# ==============================================================

# The tree is the clock multiplexer that the CLK pin reaches back through
# clock gates, buffers and inverters: u_clkmux (core) or u_pclk_mux (APB).
# The branch is the nearest clock gate on the way, or the tree itself for
# a free-running flop.
proc clock_root {iterm} {
    set branch ""
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match u_clkmux.* $name]}   { return [list core [expr {$branch eq "" ? "core" : $branch}]] }
        if {[string match u_pclk_mux.* $name]} { return [list apb [expr {$branch eq "" ? "apb" : $branch}]] }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$branch eq ""} { set branch $name }
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

set flops(core) {}
set flops(apb)  {}
foreach inst [scan_flops $block] {
    lassign [clock_root [$inst findITerm CLK]] tree branch
    if {$tree eq ""} {
        utl::error FLW 20 "scan flop [$inst getName] is on neither the core nor the APB tree"
    }
    lassign [$inst getLocation] x y
    lappend flops($tree) [list $inst $x $y $branch]
}
set total [expr {[llength $flops(core)] + [llength $flops(apb)]}]
puts "Scan flops: [llength $flops(core)] on the core tree, [llength $flops(apb)] on the APB tree"

# ==============================================================
# Chain contents
# ==============================================================

# Lengths differ by one at most. The APB flops, all near the west edge,
# open the first chain, and the core flops follow in bands of rising y.
# A gated branch is kept together in the band of its centre, so that a
# chain crosses between branches, whose clocks arrive apart in shift, only
# where it must.
set size     [expr {$total / $chain_count}]
set longer   [expr {$total % $chain_count}]
set apb      [lsort -integer -index 2 [lsort -integer -index 1 $flops(apb)]]

proc centre {members index} {
    set sum 0
    foreach member $members { incr sum [lindex $member $index] }
    expr {$sum / [llength $members]}
}
set groups {}
foreach member $flops(core) {
    set branch [lindex $member 3]
    if {$branch eq "core"} {
        lappend groups [list [lindex $member 1] [lindex $member 2] [list $member]]
    } else {
        dict lappend gated $branch $member
    }
}
if {[info exists gated]} {
    dict for {branch members} $gated {
        lappend groups [list [centre $members 1] [centre $members 2] $members]
    }
}
set core {}
foreach group [lsort -integer -index 1 $groups] {
    foreach member [lsort -integer -index 1 [lindex $group 2]] {
        lappend core [concat $member [list [lindex $group 0] [lindex $group 1]]]
    }
}
puts "Core scan flops in [llength $groups] groups, [expr {[info exists gated] ? [dict size $gated] : 0}] of them gated branches"

foreach member $apb { set on_apb([lindex $member 0]) 1 }

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$size + ($chain < $longer ? 1 : 0)}]
    set members [lrange [concat $apb $core] $start [expr {$start + $length - 1}]]
    incr start $length
    set own_apb  {}
    set own_core {}
    foreach member $members {
        if {[info exists on_apb([lindex $member 0])]} {
            lappend own_apb $member
        } else {
            lappend own_core $member
        }
    }

    # Each part runs east along its lower half and back west along its upper
    # half, so the chain starts and ends near the west edge pins. Core flops
    # go by the centre of their group and stay in the group's order.
    set order {}
    set part  [lsort -integer -index 2 $own_apb]
    set half  [expr {[llength $part] / 2}]
    set lower [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $part $half end]]
    foreach member [concat $lower $upper] { lappend order [lindex $member 0] }
    set part  [lsort -integer -index 5 $own_core]
    set half  [expr {[llength $part] / 2}]
    set lower [lsort -integer -index 4 [lrange $part 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 4 [lrange $part $half end]]
    foreach member [concat $lower $upper] { lappend order [lindex $member 0] }
    set chains($chain) $order
    set chain_apb($chain) [llength $own_apb]
}

# ==============================================================
# Stitching
# ==============================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# A net that now drives nothing goes, with the cells that drove it only
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs  {}
        set driving 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set driving 1 }
            if {[$iterm isInputSignal]}  { lappend inputs $other }
        }
        if {$driving} continue
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead $input }
    }
}

set report [open build/place/scan_chains.txt w]
puts $report "# chain position instance tree"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$chain]
        $scan_in connect $net
    }

    set position 0
    foreach inst $chains($chain) {
        # A DLLx1 on the APB tree's clock passes the last APB bit on the
        # falling edge, which gives the first core flop half a tck period of hold.
        if {$position == $chain_apb($chain) && $position > 0} {
            set previous [lindex $chains($chain) [expr {$position - 1}]]
            set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            lassign [$inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set net [output_net $latch Q]
            puts $report "$chain - [$latch getName] lockup"
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        puts $report "$chain $position [$inst getName] [expr {$position < $chain_apb($chain) ? "apb" : "core"}]"
        incr position
    }

    # scan_out leaves the tie cell it had until now for the last flop
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} { remove_dead $old }
    $scan_out connect $net
}
close $report

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend lengths [llength $chains($chain)] }
puts "Chains: $chain_count, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
