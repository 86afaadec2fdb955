# ==============================================================
# shift_hops.tcl  Shift hold where a chain changes clock branch
# ==============================================================
# CHECK_DESIGN=X.odb CHECK_SPEF=X.spef CHECK_CHAINS=scan_chains.txt openroad -exit scripts/shift_hops.tcl

source flow/corners.tcl

# The SDC places the port budgets at the mean clock arrival, so the
# parasitics come first, as in the flow's mode sessions.
read_db $::env(CHECK_DESIGN)
set_parasitics
read_spef -corner slow $::env(CHECK_SPEF)
read_spef -corner fast $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CHECK_SPEF)
read_spef -corner fast $::env(CHECK_SPEF)

set block [ord::get_db_block]

# ==============================================================
# Branch of each flop
# ==============================================================

# The tree (core or APB multiplexer) and the clock gate, if any, that a
# CLK pin reaches back through buffers, inverters and gates
proc branch {inst} {
    set iterm [$inst findITerm CLK]
    set gate  free
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return none }
        set source [$driver getInst]
        set name   [$source getName]
        if {[string match u_clkmux.* $name]}   { return core/$gate }
        if {[string match u_pclk_mux.* $name]} { return apb/$gate }
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq "free"} { set gate $name }
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$source findITerm A]
        } else {
            return none
        }
    }
}

proc slack {pin corner delay} {
    set ends [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $ends] == 0} { return "" }
    return [get_property [lindex $ends 0] slack]
}

# ==============================================================
# Hops
# ==============================================================

set chains {}
set file [open $::env(CHECK_CHAINS)]
while {[gets $file line] >= 0} {
    # Names keep their escapes, so the line is split by pattern
    if {![regexp {^(\d+)\s+\d+\s+(\S+)} $line -> chain name]} continue
    dict lappend chains $chain $name
}
close $file

puts [format "%-5s %-44s %-28s %-28s %9s %9s %9s %9s" chain "scan input" "from branch" "to branch" \
          "hold SS" "hold FF" "setup SS" "setup FF"]
set worst {}
foreach key {min,slow min,fast max,slow max,fast} { dict set worst $key 1e9 }
set hops 0
dict for {chain names} $chains {
    set previous "scan_in\[$chain\]"
    set from     port
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { puts "FAIL no instance $name"; exit 1 }
        set to [branch $inst]
        if {$to ne $from} {
            set pin [get_pins [$inst getName]/SI]
            set slacks {}
            foreach key {min,slow min,fast max,slow max,fast} {
                lassign [split $key ,] delay corner
                set value [slack $pin $corner $delay]
                if {$value eq ""} { puts "FAIL no $delay path to [$inst getName]/SI at $corner"; exit 1 }
                lappend slacks $value
                if {$value < [dict get $worst $key]} { dict set worst $key $value }
            }
            puts [format "%-5s %-44s %-28s %-28s %9.1f %9.1f %9.1f %9.1f" $chain [string map {\\ {}} $name] $from $to {*}$slacks]
            incr hops
        }
        set from $to
    }
}
puts [format "%d hops, worst shift hold %.1f ps at SS and %.1f ps at FF, setup %.1f ps at SS and %.1f ps at FF" \
          $hops [dict get $worst min,slow] [dict get $worst min,fast] [dict get $worst max,slow] [dict get $worst max,fast]]

# ==============================================================
# TDO
# ==============================================================

# tap_tdo leaves on the falling edge of tck, so its slack follows the
# waveform of constraints/tck.sdc
set slacks {}
foreach key {min,slow min,fast max,slow max,fast} {
    lassign [split $key ,] delay corner
    set value [slack [get_ports tap_tdo] $corner $delay]
    if {$value eq ""} { puts "FAIL no $delay path to tap_tdo at $corner"; exit 1 }
    lappend slacks $value
}
puts [format "tap_tdo hold %.1f ps at SS and %.1f ps at FF, setup %.1f ps at SS and %.1f ps at FF" {*}$slacks]
