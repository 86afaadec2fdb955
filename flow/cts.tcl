# ==============================================================
# cts.tcl  Clock trees, macro clocks and timing repair
# ==============================================================

source flow/corners.tcl

read_db build/place/$design.odb
read_sdc constraints/flow.sdc
set_parasitics

# The tree builder balances latency on clock arrivals that include the
# clock's edge times. With tck rising 14 ns into its period, it took that
# for insertion and added 1,292 delay buffers to the TAP tree, so the trees
# are built with tck's rise moved to zero at the same high time. The
# constraints are read again before the repair below.
source constraints/tck.sdc
create_clock -name tck -period $tck_period -waveform [list 0 [expr {$tck_fall - $tck_rise}]] [get_ports tck]
set_dont_use $dont_use_cells
file mkdir build/cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Macro clock pins
# ==============================================================

# The tree builder would put the SRAMs on a macro tree of their own, far
# from the registers' arrival. Their clock pins are taken off core_clk
# here and hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq "core_clk"} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "Macro clock pins taken off core_clk: [llength $macro_clock_pins]"

# ==============================================================
# Gate clones
# ==============================================================

# A gate of more than 30 registers is cloned, one clone for each group of
# at most 30 registers found by halving along the longer side, so that
# every gate drives one leaf cluster. The tree builder otherwise hangs up
# to three buffer levels below a gate, and delays the whole free-running
# tree to meet those registers.
set gate_limit 30
proc halve {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half  [expr {[llength $sinks] / 2}]
    concat [halve [lrange $sinks 0 $half-1] $limit] [halve [lrange $sinks $half end] $limit]
}
# Functional clock gates, with their output nets
proc functional_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "u_clkgate.u_icg"} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend gates [list $inst $output] }
    }
    return $gates
}

set clones 0
set cloned_gates 0
foreach entry [functional_gates] {
    lassign $entry inst output
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $gate_limit} continue
    set groups [halve $sinks $gate_limit]
    incr cloned_gates
    set first 1
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
        if {$first} {
            set gate $inst
            set first 0
        } else {
            set name  [$inst getName]_clone[incr clones]
            set gate  [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group { [lindex $sink 0] disconnect; [lindex $sink 0] connect $net }
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
}
detailed_placement
puts "Gate clones: $cloned_gates gates over $gate_limit registers, $clones clones"

# ==============================================================
# Core clock gate and multiplexer
# ==============================================================

# The OCC gate and the clock multiplexer stand at the clk pin, so that the
# pin drives no long wire and the tree builder buffers the trunk from the
# multiplexer to the registers. Placed at the registers' centre, they
# drove 140 um of unbuffered clk wire and 30 um between each other, which
# put 276 ps of the 583 ps core insertion ahead of the tree. They are also
# sized up from the RTL's x1 cells, and held in place for the later steps.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set root_x    [[$clock_pin getBBox] xMin]
set root_y    [expr {[[$block getCoreArea] yMin] + [[[lindex [$block getRows] 0] getSite] getHeight]}]
replace_cell [get_cells u_clkgate.u_icg] ICGx2_ASAP7_75t_L
replace_cell [get_cells u_clkmux.u_mux]  AO22x2_ASAP7_75t_L
set offset 0
foreach name {u_clkgate.u_icg u_clkmux.u_mux u_clkmux.u_select_inv} {
    set inst [$block findInst $name]
    $inst setLocation [expr {$root_x + $offset}] $root_y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
}
detailed_placement
foreach name {u_clkgate.u_icg u_clkmux.u_mux u_clkmux.u_select_inv} {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "%-24s %-20s at %.2f %.2f um" $name [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ==============================================================
# Trees
# ==============================================================

# Clock wires are estimated on M5 (19 ohm/um) rather than at the kit's
# 51 ohm/um average, which would oversize the tree.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L

repair_clock_inverters
# Leaf clusters of at most 30 sinks within 40 um: the default clusters
# gave 2,019 clock buffers and a later mean arrival in a trial on this
# placement (run 17 in the run record).
clock_tree_synthesis \
    -root_buf             $clock_buffer \
    -buf_list             $clock_buffer \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 40 \
    -no_insertion_delay \
    -repair_clock_nets

# A buffer at the centre of its sinks can land on a macro, where the
# legalizer finds no site. Such a buffer goes to the nearest side of the
# macro's halo that lies in the core. Always moving it below the macro
# put a staging macro's leaf buffer 30 um from its 30 registers in run
# 18, with 100 ps of slew at their clock pins.
set halo [expr {round(2.5 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc clear_macros {} {
    global block dbu halo macro_boxes
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        foreach box $macro_boxes {
            if {$x + $width < [$box xMin] - $halo || $x > [$box xMax] + $halo ||
                $y + $height < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
            set best ""
            foreach place [list [list [expr {[$box xMin] - $halo - $width}] $y] [list [expr {[$box xMax] + $halo}] $y] \
                                [list $x [expr {[$box yMin] - $halo - $height}]] [list $x [expr {[$box yMax] + $halo}]]] {
                lassign $place px py
                if {$px < [$core xMin] || $px + $width > [$core xMax] || $py < [$core yMin] || $py + $height > [$core yMax]} continue
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} { set best [list $px $py $distance] }
            }
            if {$best ne ""} {
                $inst setLocation [lindex $best 0] [lindex $best 1]
                puts [format "Moved %s off a macro by %.1f um" [$inst getName] [expr {[lindex $best 2] / double($dbu)}]]
            }
            break
        }
    }
}
clear_macros
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================
# Latency at clock pins
# ==============================================================

# Latency of clk at a pin (a name or a pin), midway between early and
# late, in ps
proc latency_at {pin corner} {
    if {![string match *_p_Pin $pin]} { set pin [get_pins $pin] }
    set vertex [lindex [$pin vertices] 0]
    set found  [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found clk $corner]} { return "" }
    return [expr {1e12 * [dict get $found clk $corner]}]
}

proc mean_latency {corner} {
    lassign [::clock_arrival::measure clk] name pins means
    return [expr {1e12 * [dict get $means $corner]}]
}

# Outputs of the free-running core tree's buffers, with their latency and
# place. Nets behind a clock gate are left out, since a pin moved there
# would be gated too.
proc tree_taps {} {
    global block dbu
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {![string match *core_clk* [[$output getNet] getName]]} continue
        set latency [latency_at [$inst getName]/Y slow]
        if {$latency eq ""} continue
        lassign [$inst getLocation] x y
        lappend taps [list [$output getNet] $latency [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return $taps
}

# Hang a clock pin on the tree net nearest in latency to target (ps).
# Each um of added wire counts 0.2 ps, to keep the new branch short.
proc hang_clock_pin {iterm target taps} {
    global dbu
    set box [$iterm getBBox]
    set px  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best ""
    set best_score 1e9
    foreach tap $taps {
        lassign $tap net latency x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        set score [expr {abs($latency - $target) + 0.2 * $distance}]
        if {$score < $best_score} { set best $tap; set best_score $score }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect [lindex $best 0]
    return $best
}

# ==============================================================
# Wide branches
# ==============================================================

# The tree builder leaves a few branch buffers driving leaves spread over
# 70 to 120 um, with 70 to 100 ps of slew at their output, and those
# branches arrive 40 ps after the rest. Each such buffer is split in two
# along the longer side of its sinks, and each half is driven from the
# centre of its own sinks.
proc split_branch {inst} {
    global block dbu
    set output [[$inst findITerm Y] getNet]
    set input  [[$inst findITerm A] getNet]
    set sinks  {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} { return 0 }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half  [expr {[llength $sinks] / 2}]

    set name   [$inst getName]_split[incr ::split_count]
    set clone  [odb::dbInst_create $block [$inst getMaster] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $net
    foreach sink [lrange $sinks $half end] { [lindex $sink 0] disconnect; [lindex $sink 0] connect $net }

    foreach {buffer group} [list $inst [lrange $sinks 0 $half-1] $clone [lrange $sinks $half end]] {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    return 1
}

set slew_limit  40.0
set split_count 0
for {set round 1} {$round <= 3} {incr round} {
    set wide {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set slew [get_property [get_pins [$inst getName]/Y] slew_max_rise]
        if {$slew > $slew_limit} { lappend wide [list $inst $slew] }
    }
    puts "Round $round: [llength $wide] clock buffers over $slew_limit ps of slew"
    if {[llength $wide] == 0} break
    foreach item $wide {
        lassign $item inst slew
        puts [format "  split %-36s %5.1f ps" [$inst getName] $slew]
        split_branch $inst
    }
    clear_macros
    detailed_placement
    estimate_parasitics -placement
}

# ==============================================================
# Gated branches against the free-running tree
# ==============================================================

# Registers found by walking each gate's tree through its buffers
proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"} {
            # The tree builder's dummy loads drive nothing
            if {[$output getNet] ne "NULL"} { lappend sinks {*}[gated_sinks [$output getNet]] }
        } else {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $sinks
}

proc gate_mean {inst corner} {
    set sum   0.0
    set count 0
    foreach pin [gated_sinks [[$inst findITerm GCLK] getNet]] {
        set latency [latency_at $pin $corner]
        if {$latency eq ""} continue
        set sum [expr {$sum + $latency}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Register clock pins of each leaf net, with their late arrival at SS
proc leaf_nets {} {
    global block
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} continue
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[llength $registers]} { lappend leaves [list $net $registers] }
    }
    return $leaves
}

proc leaf_means {} {
    set means {}
    foreach leaf [leaf_nets] {
        lassign $leaf net pins
        set latencies {}
        foreach pin $pins {
            set latency [get_property [get_pins $pin] arrival_max_rise]
            if {$latency ne ""} { lappend latencies $latency }
        }
        if {[llength $latencies]} {
            lappend means [list $net $pins [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}] $latencies]
        }
    }
    return $means
}

# ==============================================================
# Gates as leaf drivers
# ==============================================================

# Each gate drives its registers itself, as an ICGx4 in place of the
# buffer level that the tree builder puts below it, and its clock pin
# moves up to the net that feeds its own leaf buffer. Its registers then
# arrive as a leaf's do. The builder's insertion delay is left off above,
# since with it the builder delayed the whole free-running tree by six
# buffers (about 150 ps) to meet the gated registers.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set bypassed 0
set lifted_gates 0
foreach entry [functional_gates] {
    lassign $entry inst gclk
    set buffers {}
    foreach iterm [$gclk getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { lappend buffers [$iterm getInst] }
    }
    if {![llength $buffers]} continue
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $gclk }
            }
        }
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr bypassed
    }
    $inst swapMaster $gate_master
    set clock [$inst findITerm CLK]
    set driver ""
    foreach iterm [[$clock getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
        $clock disconnect
        $clock connect $parent
        incr lifted_gates
    }
}
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 > /dev/null
puts "Gate leaves: $bypassed buffers under gates removed, $lifted_gates gates one level up"

# ==============================================================
# Leaf balance
# ==============================================================

# Late arrivals at SS of the core registers, as the clock-tree check
# reads them
proc register_arrivals {} {
    set arrivals {}
    foreach leaf [leaf_means] {
        lassign $leaf net pins mean values
        # Leaves of the core tree only: the APB and TAP trees arrive near
        # 150 ps, and the TAP's falling-edge flops half a tck period later.
        if {$mean >= 300.0 && $mean <= 1000.0} { lappend arrivals {*}$values }
    }
    return [lsort -real $arrivals]
}

# Leaf nets whose registers arrive well before the latest leaves get
# buffers between the leaf driver and the registers. The reference is the
# 97th percentile of the register arrivals, so that a few late leaves do
# not lift the whole tree. A first buffer gains only about 10 ps, since
# it also unloads the leaf driver, so the leaves are measured again after
# each round.
set latencies [register_arrivals]
set reference [lindex $latencies [expr {int(0.97 * ([llength $latencies] - 1))}]]
puts [format "Leaf balance: register arrival %.1f to %.1f ps, reference %.1f ps" \
    [lindex $latencies 0] [lindex $latencies end] $reference]

# Leaves that share a tree net and all need a lift take it once, on that
# net: the highest net whose leaves all need at least one more buffer gets
# as many whole buffers as the least of them needs, and the leaf rounds
# below add the rest. Below a gate such a buffer runs only while the gate
# is open. Leaf by leaf alone, run 43 put 1,377 buffers here, where two
# leaves below one gate or a dozen below one tree net each took a chain
# of their own; shared, 994 (run 44).
set lift_step 22.0
set leaf_need [dict create]
foreach leaf [leaf_means] {
    lassign $leaf net pins mean
    set need 0.0
    if {$mean >= 300.0 && $mean <= 1000.0 && $reference - $mean >= 20.0} { set need [expr {$reference - 10.0 - $mean}] }
    dict set leaf_need [$net getName] $need
}

# Output nets of the buffers and gates on a tree net, and the count of
# its other sinks
proc tree_children {net} {
    set children {}
    set other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set output [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            incr other
            continue
        }
        if {$output ne "NULL"} { lappend children $output } else { incr other }
    }
    return [list $children $other]
}

# Least need over the leaves below a net. A net with registers or other
# sinks is a leaf; one with both sinks and tree cells needs nothing.
set net_needs [dict create]
proc net_need {net} {
    global leaf_need net_needs
    set name [$net getName]
    if {[dict exists $net_needs $name]} { return [dict get $net_needs $name] }
    lassign [tree_children $net] children other
    if {$other > 0 && [llength $children]} {
        set value 0.0
    } elseif {$other > 0 || ![llength $children]} {
        set value [expr {[dict exists $leaf_need $name] ? [dict get $leaf_need $name] : 0.0}]
    } else {
        set value 1e9
        foreach child $children { set value [expr {min($value, [net_need $child])}] }
    }
    dict set net_needs $name $value
    return $value
}

set shared 0
proc share_lift {net applied} {
    global shared clock_buffer lift_step
    set value [expr {[net_need $net] - $applied}]
    lassign [tree_children $net] children other
    set count 0
    if {$value >= $lift_step && [llength $children] && $other == 0} {
        set count [expr {int($value / $lift_step)}]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $clock_buffer -load_pins $loads -buffer_name clkshare_[incr shared] -net_name clkshare_net
        }
        puts [format "  shared: %-40s %3d children, need %6.1f ps, %d buffers" [$net getName] [llength $children] $value $count]
    }
    foreach child $children { share_lift $child [expr {$applied + $count * $lift_step}] }
}
share_lift [[[$block findInst u_clkmux.u_mux] findITerm Y] getNet] 0.0
detailed_placement
estimate_parasitics -placement
puts [format "Leaf balance: %d buffers shared on tree nets" $shared]
set lifted 0
for {set round 1} {$round <= 3} {incr round} {
    set added 0
    foreach leaf [leaf_means] {
        lassign $leaf net pins mean
        if {$mean < 300.0 || $mean > 1000.0 || $reference - $mean < 20.0} continue
        set count [expr {max(1, int(round(($reference - 10.0 - $mean) / 22.0)))}]
        puts [format "  round %d: %-40s %3d registers, mean %6.1f ps, %d buffers" $round [$net getName] \
            [llength $pins] $mean $count]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $clock_buffer -load_pins [lmap pin $pins { get_pins $pin }] \
                -buffer_name clkleaf_[incr lifted] -net_name clkleaf_net
            incr added
        }
    }
    if {$added == 0} break
    detailed_placement
    estimate_parasitics -placement
}
set latencies [register_arrivals]
set last      [expr {[llength $latencies] - 1}]
puts [format "Leaf balance: %d buffers, register latency %.1f to %.1f ps, 1%% at %.1f, 99%% at %.1f" $lifted \
    [lindex $latencies 0] [lindex $latencies end] [lindex $latencies [expr {int(0.01 * $last)}]] \
    [lindex $latencies [expr {int(0.99 * $last)}]]]

# ==============================================================
# SRAM clocks ahead of the registers
# ==============================================================

# Each macro is clocked 50 ps before the registers' mean, which covers the
# SRAMs' 50 ps hold on their inputs without hold buffers.
set macro_advance 50.0
set arrivals      [register_arrivals]
set mean_slow     [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set target        [expr {$mean_slow - $macro_advance}]
puts [format "Core registers: %d, mean arrival %.1f ps, macro target %.1f ps" [llength $arrivals] $mean_slow $target]

# Macro clock pins grouped by macro
set macro_groups [dict create]
foreach iterm $macro_clock_pins {
    dict lappend macro_groups [[$iterm getInst] getName] $iterm
}

proc pin_place {pins} {
    global dbu
    set box [[lindex $pins 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc macro_latency {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Each macro gets a branch of its own from the root of the free-running
# tree: a chain of buffers at most 40 um apart on the line from the root
# to the macro pin, padded at its start with buffers of delay up to its
# target. The tree's own nets then carry no macro load. Hung straight on
# branch nets in run 20, the macro pins and their wires put 56 to 189 ps
# of slew on eight branches and made their registers the latest of the
# tree, by up to 80 ps.
set root [lindex [lsort -real -index 1 [tree_taps]] 0]
lassign $root root_net root_latency root_x root_y
puts [format "Macro branches from %s at %.1f ps" [$root_net getName] $root_latency]
set master     [[ord::get_db] findMaster $clock_buffer]
set stage_span 40.0
set macro_buffers {}
set branch 0
foreach {macro pins} $macro_groups {
    lassign [pin_place $pins] px py
    set distance [expr {abs($px - $root_x) + abs($py - $root_y)}]
    set stages   [expr {int(ceil($distance / $stage_span)) + 1}]
    set driven   $root_net
    incr branch
    for {set index 0} {$index < $stages} {incr index} {
        set fraction [expr {$stages > 1 ? $index / double($stages - 1) : 1.0}]
        set buffer [odb::dbInst_create $block $master clkmacro_${branch}_$index]
        set net    [odb::dbNet_create $block clkmacro_${branch}_${index}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round(($root_x + ($px - $root_x) * $fraction) * $dbu)}] \
                            [expr {round(($root_y + ($py - $root_y) * $fraction) * $dbu)}]
        $buffer setPlacementStatus PLACED
        if {$index == 0} { set first $buffer }
        set driven $net
    }
    foreach iterm $pins { $iterm connect $driven }
    lappend macro_buffers [list $first $pins]
}
clear_macros
detailed_placement
estimate_parasitics -placement

# Delay at the start of each branch, a buffer for every 22 ps early
set delays 0
foreach item $macro_buffers {
    lassign $item first pins
    set early [expr {$target - [macro_latency [lindex $pins 0]]}]
    set count [expr {int(round($early / 22.0))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$first getName]/A] \
            -buffer_name clkmacro_delay_[incr delays] -net_name clkmacro_delay_net
    }
}
if {$delays} {
    clear_macros
    detailed_placement
    estimate_parasitics -placement
}

foreach item $macro_buffers {
    lassign $item first pins
    foreach iterm $pins {
        puts [format "Macro clock %-48s %.1f ps ahead" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [expr {$mean_slow - [macro_latency $iterm]}]]
    }
}

write_db build/cts/tree.odb

# ==============================================================
# Port registers within the window
# ==============================================================

# Registers on port paths must stay within 30 ps of the mean at each
# corner. Those outside are moved to a leaf nearer the mean.
set port_window 30.0
set inputs  [get_ports {cmp_valid cmp_data[*] err_valid[*] rld_ready scan_in[*]}]
set outputs [get_ports {cmp_credit cmp_error[*] rld_valid rld_data[*] rld_line[*] rld_poison[*]
                        rld_last refetch_valid refetch_thread refetch_fail scan_out[*]}]
# Each search frees the paths of the one before, so each is read at once.
set port_clock_pins {}
foreach search [list [list -from $inputs] [list -to $outputs]] {
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[get_property $point is_port]} continue
            set cell [get_cells -of_objects $point]
            if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
            lappend port_clock_pins [sta::sta_to_db_inst $cell]
        }
    }
}
set port_clock_pins [lmap inst [lsort -unique $port_clock_pins] { $inst findITerm CLK }]

proc port_misses {pins window} {
    set misses {}
    foreach corner {slow fast} {
        set mean [mean_latency $corner]
        foreach iterm $pins {
            set latency [latency_at [[$iterm getInst] getName]/CLK $corner]
            if {$latency ne "" && abs($latency - $mean) > $window} { lappend misses $iterm }
        }
    }
    return [lsort -unique $misses]
}

set misses [port_misses $port_clock_pins $port_window]
puts "Port registers: [llength $port_clock_pins], outside $port_window ps of the mean: [llength $misses]"
if {[llength $misses]} {
    set mean_slow [mean_latency slow]
    set leaves {}
    foreach tap [tree_taps] {
        if {abs([lindex $tap 1] - $mean_slow) < $port_window} { lappend leaves $tap }
    }
    foreach iterm $misses {
        set clock [[$iterm getNet] getName]
        # Registers behind a clock gate keep their gate
        if {![string match *core_clk* $clock]} continue
        hang_clock_pin $iterm $mean_slow $leaves
    }
    estimate_parasitics -placement
    set misses [port_misses $port_clock_pins $port_window]
    puts "Port registers outside the window after moving: [llength $misses]"
    foreach iterm $misses { puts "  [[$iterm getInst] getName]" }
}

# ==============================================================
# Gated branches
# ==============================================================

set mean_slow [mean_latency slow]
puts [format "Core tree mean latency %.1f ps (slow), %.1f ps (fast)" $mean_slow [mean_latency fast]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate [gate_mean $inst slow]
    if {$gate ne ""} {
        puts [format "Gate %-18s %4d sinks, mean %6.1f ps" [$inst getName] \
            [llength [gated_sinks [[$inst findITerm GCLK] getNet]]] $gate]
    }
}

# ==============================================================
# Port budgets from the built tree
# ==============================================================

set ::clock_tree_built 1
source constraints/flow.sdc
estimate_parasitics -placement
report_corners tree

# ==============================================================
# Timing repair
# ==============================================================

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75
report_corners setup

# The margin covers the gap to sign-off's own extraction at the fast
# corner. The HB delay cells are freed for this step only, since they
# give the same delay as a chain of BUFx2 in a third of the cells.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -max_utilization 80
set_dont_use $hold_cells
report_corners hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==============================================================
# Reports
# ==============================================================

report_corners cts
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > build/cts/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > build/cts/hold_paths.txt

global_connect
write_db build/cts/$design.odb
