# ==============================================================
# clock_trees.tcl  Insertion delay and skew of each clock tree
# ==============================================================
# CHECK_DESIGN=X.odb [CHECK_SDC=mode.sdc] [CHECK_SPEF=X.spef] [CHECK_FAULT=case.tcl] openroad -exit scripts/clock_trees.tcl

source flow/setup.tcl

set failed 0

proc result {item ok message} {
    global failed
    puts [format "%-4s %-15s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    if {!$ok} { incr failed }
}

# ==============================================================
# Bounds
# ==============================================================

# The macro lead is the 50 ps of the block specification, section 10,
# taken as 30 to 70 ps, and so are the core tree's 560 ps of insertion
# and 60 ps of skew. The APB and TAP trees hold about 110 and 75 sinks,
# and figures past their bounds point to a broken tree rather than a
# slow one.
#                 insertion  skew
set bounds(core)  {560       60}
set bounds(apb)   {600       100}
set bounds(tap)   {600       100}
set lead_min      30
set lead_max      70

# ==============================================================
# Design and timing
# ==============================================================

# The flow's constraints hold the multiplexer selects at the cells. The
# functional mode holds test_mode at 0 instead, and OpenSTA then disables
# the rising arc of the core clock gate, so no core register gets a rising
# clock edge there.
read_db $::env(CHECK_DESIGN)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/flow.sdc"}]
read_sdc $sdc
set_parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}
set_propagated_clock [all_clocks]
# Properties read before the timing graph exists crash OpenSTA once a SPEF
# is read, so the graph is built and timed first.
report_checks -path_delay max -group_path_count 1 > /dev/null
puts "Timing: $sdc, SS corner, parasitics $parasitics"

# ==============================================================
# Tree of each sink
# ==============================================================

# Back from a clock pin through buffers, inverters and clock gates to its
# root: the core or APB multiplexer, or the tck port for the TAP. Gives
# the tree, the inversions on the way and the buffers passed. Before the
# tree is built one net holds every sink, so each net's answer is kept.
proc net_root {net} {
    global root_of_net
    if {[info exists root_of_net($net)]} { return $root_of_net($net) }
    set answer [list none 0 0]
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {[llength [$net getBTerms]]} {
        if {[[lindex [$net getBTerms] 0] getName] eq "tck"} { set answer [list tap 0 0] }
    } elseif {$driver ne ""} {
        set source [$driver getInst]
        set name   [$source getName]
        set master [[$source getMaster] getName]
        if {[string match u_clkmux.* $name]} {
            set answer [list core 0 0]
        } elseif {[string match u_pclk_mux.* $name]} {
            set answer [list apb 0 0]
        } elseif {[string match ICG* $master]} {
            set answer [pin_root [$source findITerm CLK]]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lassign [pin_root [$source findITerm A]] tree inversions buffers
            if {[string match INV* $master]} { incr inversions }
            set answer [list $tree $inversions [expr {$buffers + 1}]]
        }
    }
    set root_of_net($net) $answer
    return $answer
}

proc pin_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list none 0 0] }
    return [net_root $net]
}

# Register, latch and macro clock pins
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(DFF|SDF|DLL|DHL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks [list $pin register]
    }
}
foreach pin [get_pins -hierarchical {*/clk */wclk */rclk}] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks [list $pin macro]
    }
}

foreach tree {core apb tap} {
    set arrivals($tree,register) {}
    set arrivals($tree,macro)    {}
    set buffered($tree) 0
}
foreach sink $sinks {
    lassign $sink pin kind
    lassign [pin_root [sta::sta_to_db_pin $pin]] tree inversions buffers
    if {$tree eq "none"} continue

    # The time of the clock edge that reaches the sink is taken off its
    # arrival: the rise, or the fall behind an odd number of inverters.
    # tck rises 14 ns into its period. Times are in the kit's ps.
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} {
        result clocks 0 "no clock reaches [get_full_name $pin]"
        continue
    }
    set edge    [lindex [$clock waveform] [expr {$inversions % 2}]]
    set arrival [expr {[get_property $pin arrival_max_rise] - 1e12 * $edge}]
    lappend arrivals($tree,$kind) $arrival
    if {$buffers > 0} { incr buffered($tree) }
}

# ==============================================================
# Figures
# ==============================================================

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Before the tree is built the sinks hang on the root nets, and no figure
# means anything.
foreach tree {core apb tap} {
    lassign $bounds($tree) insertion_bound skew_bound
    set registers $arrivals($tree,register)
    set count     [llength $registers]
    set sinks_all [expr {$count + [llength $arrivals($tree,macro)]}]
    if {$count == 0} {
        result ${tree}_insertion 0 "no registers found on the $tree tree"
        result ${tree}_skew 0 "no registers found on the $tree tree"
        continue
    }
    if {$buffered($tree) < $sinks_all / 2.0} {
        set why "no tree: $buffered($tree) of $sinks_all sinks behind a clock buffer"
        result ${tree}_insertion 0 $why
        result ${tree}_skew 0 $why
        if {$tree eq "core"} { result core_macro_lead 0 $why }
        continue
    }
    set earliest [tcl::mathfunc::min {*}$registers]
    set latest   [tcl::mathfunc::max {*}$registers]
    set skew     [expr {$latest - $earliest}]
    result ${tree}_insertion [expr {$latest <= $insertion_bound}] \
        [format "%.0f to %.0f ps over %d registers, at most %d ps" $earliest $latest $count $insertion_bound]
    result ${tree}_skew [expr {$skew <= $skew_bound}] \
        [format "%.0f ps, at most %d ps" $skew $skew_bound]

    if {$tree eq "core"} {
        set macros $arrivals(core,macro)
        if {[llength $macros] == 0} {
            result core_macro_lead 0 "no macro clock pins found on the core tree"
        } else {
            set lead [expr {[mean $registers] - [mean $macros]}]
            result core_macro_lead [expr {$lead >= $lead_min && $lead <= $lead_max}] \
                [format "macros %.0f ps ahead of the registers' mean over %d pins, %d to %d ps" \
                     $lead [llength $macros] $lead_min $lead_max]
        }
    }
}

# ==============================================================
# Verdict
# ==============================================================

if {$failed} {
    puts "$failed item(s) failed"
    exit 1
}
puts "All items passed"
exit 0
