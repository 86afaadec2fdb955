# ==============================================================
# eco_common.tcl  Extraction, mode timing and marker count of the closing repair
# ==============================================================
# Sourced by eco.tcl (the edits) and eco_route.tcl (the routing and the
# timing after it). Each extraction and each mode's timing runs in an
# openroad session of its own.

source flow/corners.tcl

set modes {func capture mbist shift}

# Extraction drops the router's patches from the database of the session
# that runs it, so it runs in a session of its own.
proc extract {database name} {
    set ::env(EXTRACT_DB)   $database
    set ::env(EXTRACT_SPEF) build/eco/$name.spef
    exec openroad -no_init -exit -threads 8 flow/extract.tcl >& build/eco/extract_$name.log
}

# Endpoints within this many ps of a hold miss are listed and repaired
# too: the repair's own routing moved one endpoint of run 18 from
# +0.1 ps to -0.2 ps at FF.
set hold_guard 2.0

# Endpoint lists of every mode, one session a mode, side by side
proc time_modes {database name} {
    global modes
    set jobs {}
    foreach mode $modes {
        lappend jobs [format {STA_DB=%s STA_SPEF=build/eco/%s.spef STA_SDC=constraints/%s.sdc STA_OUT=build/eco/%s_%s STA_SLACK=%s openroad -no_init -exit -threads 2 flow/mode_sta.tcl > build/eco/sta_%s_%s.log 2>&1 &} \
            $database $name $mode $name $mode $::hold_guard $name $mode]
    }
    exec sh -c "[join $jobs \n]\nwait"
    foreach mode $modes {
        foreach corner {slow fast} {
            foreach check {setup hold} {
                if {![file exists build/eco/${name}_${mode}_${corner}_$check.txt]} {
                    utl::error FLW 43 "timing of mode $mode wrote no $corner $check list, see build/eco/sta_${name}_$mode.log"
                }
            }
        }
    }
}

# Endpoint and slack (ps) of each line of a list that report_checks wrote
# with -format end, every endpoint below the guard. A line that ends in a slack but cannot be read stops
# the stage, so no miss is dropped.
proc read_misses {file} {
    set misses {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {![regexp {\((VIOLATED|MET)\)\s*$} $line]} continue
        if {![regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> endpoint slack]} {
            utl::error FLW 40 "unread line in $file: $line"
        }
        lappend misses $endpoint $slack
    }
    close $handle
    return $misses
}

# Misses by mode and corner, printed, and the hold deficits of each endpoint
proc summarize {name} {
    global modes
    set deficits {}
    set total 0
    foreach mode $modes {
        foreach corner {slow fast} {
            foreach check {setup hold} {
                set listed [read_misses build/eco/${name}_${mode}_${corner}_$check.txt]
                set count 0
                set worst 0.0
                foreach {endpoint slack} $listed {
                    if {$slack < 0} { incr count }
                    set worst [expr {min($worst, $slack)}]
                    if {$check eq "hold"} {
                        set key $endpoint,$corner
                        if {![dict exists $deficits $key] || [dict get $deficits $key] < -$slack} {
                            dict set deficits $key [expr {-$slack}]
                        }
                    }
                }
                incr total $count
                puts [format "%-7s %-8s %-5s %-5s misses %5d, worst %8.1f ps" $name $mode $corner $check $count $worst]
            }
        }
    }
    return [list $total $deficits]
}

# Worst slack of every mode, corner and check in the flow's own timing
proc print_worst {name} {
    global modes
    foreach mode $modes {
        set file [open build/eco/${name}_${mode}_worst.txt]
        while {[gets $file line] >= 0} {
            lassign $line corner check slack
            puts [format "%-7s worst: %-8s %-5s %-5s %8.1f ps" $name $mode $corner $check $slack]
        }
        close $file
    }
}

# Violations that the router wrote in a report of -output_drc
proc count_markers {file} {
    if {![file exists $file]} { utl::error FLW 45 "no router report $file" }
    set markers 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle
    return $markers
}
