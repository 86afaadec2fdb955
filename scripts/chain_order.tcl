# ==============================================================
# chain_order.tcl  Scan chain order traced in the database
# ==============================================================
# CHECK_DESIGN=X.odb CHECK_CHAINS=scan_chains.txt ORDER_OUT=X.chains [CHECK_FAULT=case.tcl]
#     openroad -exit scripts/chain_order.tcl

set failed 0

proc result {item ok message} {
    global failed
    puts [format "%-4s %-8s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    if {!$ok} { incr failed }
}

proc give_up {item message} {
    result $item 0 $message
    puts "1 item(s) failed"
    exit 1
}

foreach name {CHECK_DESIGN CHECK_CHAINS ORDER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up order "$name is not set" }
}
set design     $::env(CHECK_DESIGN)
set chain_file $::env(CHECK_CHAINS)
set order_file $::env(ORDER_OUT)
if {![file readable $design]} { give_up order "cannot read $design" }

read_db $design
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}

set block       [ord::get_db_block]
set chain_count 16

# ==============================================================
# Clock tree and gated branch of a cell
# ==============================================================

# Back from the CLK pin through buffers, inverters and clock gates to the
# multiplexer or port that roots the tree. The nearest clock gate names
# the branch, and each net's answer is kept.
proc clock_branch {inst} {
    global branch_of_net
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return {none free} }
    if {![info exists branch_of_net($net)]} {
        set branch_of_net($net) [clock_root [$inst findITerm CLK]]
    }
    return $branch_of_net($net)
}

proc clock_root {iterm} {
    set gate free
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none $gate] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "tck"} { return [list tap $gate] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return [list none $gate] }
        set source [$driver getInst]
        set name   [$source getName]
        if {[string match u_clkmux.* $name]}   { return [list core $gate] }
        if {[string match u_pclk_mux.* $name]} { return [list apb $gate] }
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq "free"} { set gate $name }
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$source findITerm A]
        } else {
            return [list none $gate]
        }
    }
}

# ==============================================================
# Trace from scan_in to scan_out
# ==============================================================

# Sinks of a chain net, through repair buffers, hold cells and inverters.
# Each sink comes with the number of inverters passed on the way.
proc chain_sinks {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            set passed [expr {$inverted + [string match INV* $master]}]
            if {$out ne "NULL"} { lappend found {*}[chain_sinks $out $passed] }
        } elseif {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
            lappend found [list $iterm $inverted]
        }
    }
    return $found
}

# members(k) holds {instance cell tree branch inverts parity}, parity being
# the inversion from scan_in at the cell's output
set on_chain 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members($chain) {}
    set trouble($chain) ""
    set ending($chain)  ""
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out  [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
        set trouble($chain) "no scan_in\[$chain\] or scan_out\[$chain\] port"
        continue
    }

    set net    [$port getNet]
    set parity 0
    while {1} {
        set next ""
        set extra 0
        foreach sink [chain_sinks $net 0] {
            lassign $sink target inverted
            if {$target eq $out} {
                set ending($chain) [expr {($parity + $inverted) % 2}]
            } elseif {![string match *BTerm* $target]} {
                if {$next ne ""} { set extra 1 }
                set next $target
                set next_inverted $inverted
            }
        }
        if {$extra} {
            set trouble($chain) "net [$net getName] feeds more than one chain cell"
            break
        }
        if {$next eq ""} break
        if {[llength $members($chain)] > 100000} {
            set trouble($chain) "loop in the chain"
            break
        }
        set inst   [$next getInst]
        set master [[$inst getMaster] getName]
        lassign [clock_branch $inst] tree gate
        if {[string match DLL* $master]} {
            set parity [expr {($parity + $next_inverted) % 2}]
            lappend members($chain) [list [$inst getName] $master $tree $gate 0 $parity]
            set net [[$inst findITerm Q] getNet]
        } else {
            set parity [expr {($parity + $next_inverted + 1) % 2}]
            lappend members($chain) [list [$inst getName] $master $tree $gate 1 $parity]
            incr on_chain
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            set trouble($chain) "[$inst getName] has no output net"
            break
        }
    }
    if {$trouble($chain) eq "" && $ending($chain) eq ""} {
        set trouble($chain) "does not reach scan_out\[$chain\]"
    }
}

# ==============================================================
# Chain order written by the flow
# ==============================================================

# Listed from scan_in to scan_out, lockups included
if {![file readable $chain_file]} { give_up order "cannot read $chain_file" }
for {set chain 0} {$chain < $chain_count} {incr chain} { set listed($chain) {} }
set input [open $chain_file]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\d+)\s+(\d+|-)\s+(\S+)\s+(core|apb|tap|lockup)$} $line -> chain position name tree] \
            || $chain >= $chain_count} {
        give_up order "unparsed line in $chain_file: $line"
    }
    lappend listed($chain) [list $name $tree]
}
close $input

# ==============================================================
# Each chain
# ==============================================================

proc cell_text {cell} {
    if {$cell eq ""} { return "missing" }
    return "[lindex $cell 0] ([lindex $cell 1])"
}

set differences 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops   [llength [lsearch -all -index 4 $members($chain) 1]]
    set lockups [expr {[llength $members($chain)] - $flops}]
    if {$trouble($chain) ne ""} {
        result chain$chain 0 "$flops flops traced, $trouble($chain)"
        continue
    }

    # Traced cells against the flow's list, tree by tree
    set traced [lmap member $members($chain) {
        list [lindex $member 0] [expr {[lindex $member 4] ? [lindex $member 2] : "lockup"}]
    }]
    set note ""
    set count [tcl::mathfunc::max [llength $traced] [llength $listed($chain)]]
    for {set index 0} {$index < $count} {incr index} {
        set found [lindex $traced $index]
        set given [lindex $listed($chain) $index]
        if {$found ne $given} {
            set note "cell $index is [cell_text $found] in the database, [cell_text $given] in $chain_file"
            break
        }
    }
    if {$note ne ""} {
        incr differences
        result chain$chain 0 "$flops flops traced, $note"
        continue
    }
    set polarity [expr {$ending($chain) ? "inverting" : "true"}]
    result chain$chain 1 "$flops flops, $lockups lockup, $polarity, as listed in $chain_file"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
result coverage [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on a chain"
result order [expr {$differences == 0 && !$failed}] \
    "[expr {$differences ? "$differences chain(s) differ from" : "every chain agrees with"}] $chain_file"

# ==============================================================
# Chain order file
# ==============================================================

# Written only when every chain traced and agreed
if {$failed} {
    file delete -force $order_file
    puts "$failed item(s) failed"
    exit 1
}

file mkdir [file dirname $order_file]
set output [open $order_file.new w]
puts $output "# =============================================================="
puts $output "# [file tail $order_file]  Scan chains in shift order"
puts $output "# =============================================================="
puts $output "# Written by scripts/chain_order.tcl from $design"
puts $output "# ([file size $design] bytes, modified [clock format [file mtime $design] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC)."
puts $output "# The order agrees with $chain_file."
puts $output "#"
puts $output "# A chain line gives the ports, flops, lockup latches and the inversion"
puts $output "# from scan_in to scan_out. A cell line gives the chain, the flop position"
puts $output "# from scan_in (- for a lockup latch), instance, cell, clock tree, the"
puts $output "# clock gate of its branch (free when ungated), whether the cell inverts,"
puts $output "# and the inversion from scan_in at the cell's output."
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops   [llength [lsearch -all -index 4 $members($chain) 1]]
    set lockups [expr {[llength $members($chain)] - $flops}]
    puts $output ""
    puts $output [format "chain %d scan_in\[%d\] scan_out\[%d\] flops %d lockups %d inversion %d" \
        $chain $chain $chain $flops $lockups $ending($chain)]
    set position 0
    foreach member $members($chain) {
        lassign $member name master tree gate inverts parity
        if {$inverts} {
            puts $output [format "%-2d %-4d %-60s %-20s %-4s %-44s %d %d" $chain $position $name $master $tree $gate $inverts $parity]
            incr position
        } else {
            puts $output [format "%-2d %-4s %-60s %-20s %-4s %-44s %d %d" $chain - $name $master $tree $gate $inverts $parity]
        }
    }
}
close $output
file rename -force $order_file.new $order_file
puts "INFO chain order of $on_chain flops written to $order_file"
puts "All items passed"
exit 0
