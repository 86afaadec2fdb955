# ==============================================================
# bist_faults.tcl  Planted macro faults against BIST fail flags
# ==============================================================
# tclsh scripts/bist_faults.tcl RUN_LOG NETLIST FINAL_NETLIST DATABASE COMMIT RESULTS_FILE

set failed 0
set lines  {}

proc result {item ok message} {
    global failed lines
    set line [format "%-4s %-8s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    puts $line
    lappend lines $line
    if {!$ok} { incr failed }
}

proc give_up {item message} {
    result $item 0 $message
    exit 1
}

if {$argc != 6} {
    give_up harness "usage: bist_faults.tcl RUN_LOG NETLIST FINAL_NETLIST DATABASE COMMIT RESULTS_FILE"
}
lassign $argv run_log netlist final_netlist database commit results_file
foreach file [list $run_log $netlist $final_netlist $database] {
    if {![file readable $file]} { give_up harness "cannot read $file" }
}

# ==============================================================
# Macros in interface numbering
# ==============================================================

set macro_table {
    0  "staging 0"     u_stage.u_sram_stage_0.u_macro        fakeregfile_64x64
    1  "staging 1"     u_stage.u_sram_stage_1.u_macro        fakeregfile_64x64
    2  "staging 2"     u_stage.u_sram_stage_2.u_macro        fakeregfile_64x64
    3  "staging 3"     u_stage.u_sram_stage_3.u_macro        fakeregfile_64x64
    4  "data bank 0"   g_bank[0].u_bank.u_sram_data.u_macro  fakeram7_64x256
    5  "data bank 1"   g_bank[1].u_bank.u_sram_data.u_macro  fakeram7_64x256
    6  "data bank 2"   g_bank[2].u_bank.u_sram_data.u_macro  fakeram7_64x256
    7  "data bank 3"   g_bank[3].u_bank.u_sram_data.u_macro  fakeram7_64x256
    8  "check bank 0"  g_bank[0].u_bank.u_sram_check.u_macro fakeram7_64x21
    9  "check bank 1"  g_bank[1].u_bank.u_sram_check.u_macro fakeram7_64x21
    10 "check bank 2"  g_bank[2].u_bank.u_sram_check.u_macro fakeram7_64x21
    11 "check bank 3"  g_bank[3].u_bank.u_sram_check.u_macro fakeram7_64x21
}
foreach {macro name instance type} $macro_table {
    set macro_name($macro)     $name
    set macro_instance($macro) $instance
    set macro_type($macro)     $type
    set macro_of($instance)    $macro
}

# ==============================================================
# Netlist
# ==============================================================

set input [open $netlist]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(fakeram7_64x256|fakeram7_64x21|fakeregfile_64x64)\s+\\?(\S+)} $line -> type instance]} {
        set netlist_type($instance) $type
    }
}
close $input

set problems {}
foreach macro [lsort -integer [array names macro_instance]] {
    set instance $macro_instance($macro)
    if {![info exists netlist_type($instance)]} {
        lappend problems "macro $macro ($instance) missing"
    } elseif {$netlist_type($instance) ne $macro_type($macro)} {
        lappend problems "macro $macro ($instance) is $netlist_type($instance), not $macro_type($macro)"
    }
}
foreach instance [array names netlist_type] {
    if {![info exists macro_of($instance)]} { lappend problems "unnumbered macro $instance" }
}
set identical [expr {![catch {exec cmp -s $netlist $final_netlist}]}]
if {!$identical} { lappend problems "differs from $final_netlist" }
result netlist [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] :
    "[array size netlist_type] macros, each of its numbered type; identical to $final_netlist"}]

# ==============================================================
# Run log
# ==============================================================

set runs      {}
set errors    {}
set unparsed  {}
set end_count ""
set exit_code ""
set simulator ""
set input [open $run_log]
while {[gets $input line] >= 0} {
    if {[regexp {^BIST_RUN ([\d.]+) ns planted (\S+) bit (\d+) stuck-at ([01]) status done ([01]) fails ([01]{12}) result done ([01]) fails ([01]{12}) polls (\d+)$} \
            $line -> time planted bit value status_done status_fails result_done result_fails polls]} {
        lappend runs [list $time $planted $bit $value $status_done $status_fails $result_done $result_fails $polls]
    } elseif {[regexp {^BIST_END (\d+) runs$} $line -> end_count]} {
    } elseif {[regexp {^BIST_EXIT (\d+)$} $line -> exit_code]} {
    } elseif {[regexp {^BIST_ERROR (.*)$} $line -> message]} {
        lappend errors $message
    } elseif {[regexp {^- S i m u l a t i o n   R e p o r t: (Verilator \S+)} $line -> simulator]} {
    } elseif {[regexp {^(#|- |$)} $line]} {
    } else {
        lappend unparsed $line
    }
}
close $input

# Fail flags are printed from macro 11 down to macro 0
proc flagged {fails} {
    set macros {}
    for {set macro 0} {$macro < 12} {incr macro} {
        if {[string index $fails [expr {11 - $macro}]] eq "1"} { lappend macros $macro }
    }
    return $macros
}

proc flag_list {macros} {
    return [expr {[llength $macros] ? [join $macros ,] : "none"}]
}

# ==============================================================
# Harness
# ==============================================================

set problems {}
if {$exit_code eq ""} {
    lappend problems "no exit status of the simulation"
} elseif {$exit_code != 0} {
    lappend problems "simulation exited with status $exit_code"
}
if {$end_count eq ""} {
    lappend problems "no end of run"
} elseif {$end_count != [llength $runs]} {
    lappend problems "$end_count runs ended, [llength $runs] reported"
}
foreach message $errors { lappend problems $message }
foreach line [lrange $unparsed 0 4] { lappend problems "unparsed line: $line" }
foreach run $runs {
    set planted [lindex $run 1]
    if {$planted ne "none" && ![info exists macro_of($planted)]} { lappend problems "fault planted in unknown $planted" }
}
result harness [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] :
    "[llength $runs] BIST runs, all macros selected, read through BIST_STATUS and BIST_RESULT"}]

# ==============================================================
# Clean runs
# ==============================================================

set clean_runs {}
set clean_bad  {}
foreach run $runs {
    lassign $run time planted bit value status_done status_fails result_done result_fails
    if {$planted ne "none"} continue
    lappend clean_runs $run
    set status_flags [flagged $status_fails]
    set result_flags [flagged $result_fails]
    if {!$status_done || !$result_done} {
        lappend clean_bad "not done at [format %.0f $time] ns"
    } elseif {[llength $status_flags] || [llength $result_flags]} {
        lappend clean_bad "flags [flag_list $status_flags] (BIST_STATUS) and [flag_list $result_flags] (BIST_RESULT) at [format %.0f $time] ns"
    }
    foreach macro [lsort -unique [concat $status_flags $result_flags]] { set clean_flagged($macro) 1 }
}
if {![llength $clean_runs]} {
    result clean 0 "no run without a planted fault"
} else {
    result clean [expr {![llength $clean_bad]}] [expr {[llength $clean_bad] ? [join $clean_bad "; "] :
        "[llength $clean_runs] runs without a planted fault, done with no fail flag"}]
}

# ==============================================================
# Planted faults, one macro at a time
# ==============================================================

foreach macro [lsort -integer [array names macro_instance]] {
    set instance $macro_instance($macro)
    set seen(0) 0
    set seen(1) 0
    set notes  {}
    set ok     [expr {[llength $clean_runs] && ![info exists clean_flagged($macro)]}]
    if {[info exists clean_flagged($macro)]} { lappend notes "flagged with no fault" }
    foreach run $runs {
        lassign $run time planted bit value status_done status_fails result_done result_fails
        if {$planted ne $instance} continue
        incr seen($value)
        set status_flags [flagged $status_fails]
        set result_flags [flagged $result_fails]
        if {!$status_done || !$result_done} {
            set ok 0
            lappend notes "bit $bit stuck-at $value: BIST not done"
        } elseif {$status_flags ne $macro || $result_flags ne $macro} {
            set ok 0
            lappend notes "bit $bit stuck-at $value flagged on [flag_list $status_flags] (BIST_STATUS)\
                and [flag_list $result_flags] (BIST_RESULT)"
        } else {
            lappend notes "bit $bit stuck-at $value flagged alone"
        }
        lappend outcome($macro,$value) [expr {$status_done ? "bit $bit, flags [flag_list $status_flags]" : "bit $bit, not done"}]
    }
    foreach value {0 1} {
        if {!$seen($value)} {
            set ok 0
            lappend notes "no stuck-at $value run"
        }
    }
    set macro_ok($macro) $ok
    result macro$macro $ok "$macro_name($macro), $instance ($macro_type($macro)): [join $notes {; }]"
}

# ==============================================================
# Results file
# ==============================================================

proc sha256 {file} {
    return [lindex [exec sha256sum $file] 0]
}

file mkdir [file dirname $results_file]
set output [open $results_file w]
puts $output "BIST results of the final database of commit $commit"
puts $output "Written by scripts/bist_faults.tcl (make bist-faults) from the run log of scripts/bist_fault_harness.sv"
puts $output ""
puts $output [format "%-10s %s" "Database" "$database, sha256 [sha256 $database]"]
puts $output [format "%-10s %s" "Netlist" "$netlist, written from the database, sha256 [sha256 $netlist]"]
puts $output [format "%-10s %s" "" [expr {$identical ? "identical to $final_netlist" : "differs from $final_netlist"}]]
puts $output [format "%-10s %s" "Simulator" [expr {$simulator eq "" ? "unknown" : $simulator}]]
puts $output [format "%-10s %s" "Run" "kit cell functions and the macro models; rst_n held low and March C- started"]
puts $output [format "%-10s %s" "" "on all 12 macros through BIST_CTRL after a TAP reset, results read through"]
puts $output [format "%-10s %s" "" "BIST_STATUS and BIST_RESULT. Clean at first and last, and in between one"]
puts $output [format "%-10s %s" "" "stuck-at 1 and one stuck-at 0 bit planted in each macro's model in turn."]
puts $output ""
puts $output [format "%-5s %-13s %-38s %-18s %-6s %-20s %-20s %s" macro name instance type clean "stuck-at 1" "stuck-at 0" verdict]
foreach macro [lsort -integer [array names macro_instance]] {
    set instance $macro_instance($macro)
    set type     [expr {[info exists netlist_type($instance)] ? $netlist_type($instance) : "missing"}]
    set clean    [expr {[llength $clean_runs] && ![info exists clean_flagged($macro)] ? "pass" : "fail"}]
    foreach value {0 1} {
        set column($value) [expr {[info exists outcome($macro,$value)] ? [join $outcome($macro,$value) "; "] : "not run"}]
    }
    puts $output [format "%-5s %-13s %-38s %-18s %-6s %-20s %-20s %s" $macro $macro_name($macro) $instance $type $clean \
        $column(1) $column(0) [expr {$macro_ok($macro) ? "PASS" : "FAIL"}]]
}
puts $output ""
puts $output [format "%-10s %-5s %-12s %-5s %-12s %-14s %s" "time (ns)" done "STATUS 11..0" done "RESULT 11..0" "flagged macros" "fault planted in the model"]
foreach run $runs {
    lassign $run time planted bit value status_done status_fails result_done result_fails
    puts $output [format "%-10.0f %-5s %-12s %-5s %-12s %-14s %s" $time $status_done $status_fails $result_done $result_fails \
        [flag_list [flagged $status_fails]] \
        [expr {$planted eq "none" ? "none" : "$planted bit $bit stuck-at $value"}]]
}
puts $output ""
foreach line $lines { puts $output $line }
puts $output [expr {$failed ? "$failed item(s) failed" : "All items passed"}]
close $output
puts "INFO results written to $results_file"

if {$failed} {
    puts "$failed item(s) failed"
    exit 1
}
puts "All items passed"
exit 0
