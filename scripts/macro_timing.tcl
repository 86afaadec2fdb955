# ==============================================================
# macro_timing.tcl  SRAM paths with the views scaled per corner
# ==============================================================
# MACRO_STEP=arcs   MACRO_CORNER=TT|SS|FF MACRO_DIR=dir openroad -exit scripts/macro_timing.tcl
# MACRO_STEP=ratios MACRO_DIR=dir tclsh scripts/macro_timing.tcl
# MACRO_STEP=timing MACRO_CORNER=SS|FF MACRO_MODE=func MACRO_DIR=dir openroad -exit scripts/macro_timing.tcl
# MACRO_STEP=report MACRO_DIR=dir [MACRO_LIST=file] tclsh scripts/macro_timing.tcl
# The sessions read MACRO_DB and MACRO_SPEF, the final database and the
# corner's parasitics of the whole sign-off run by default.

set design   didgeridoo_ru
set step     $::env(MACRO_STEP)
set folder   $::env(MACRO_DIR)
set corners  {SS FF}
set modes    {func mbist capture shift}

set macro_list {
    g_bank[0].u_bank.u_sram_data.u_macro   g_bank[0].u_bank.u_sram_check.u_macro
    g_bank[1].u_bank.u_sram_data.u_macro   g_bank[1].u_bank.u_sram_check.u_macro
    g_bank[2].u_bank.u_sram_data.u_macro   g_bank[2].u_bank.u_sram_check.u_macro
    g_bank[3].u_bank.u_sram_data.u_macro   g_bank[3].u_bank.u_sram_check.u_macro
    u_stage.u_sram_stage_0.u_macro         u_stage.u_sram_stage_1.u_macro
    u_stage.u_sram_stage_2.u_macro         u_stage.u_sram_stage_3.u_macro
}

proc ps {seconds} { format %.2f [expr {1e12 * $seconds}] }

proc read_lines {file} {
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    return $lines
}

# ==============================================================
# Session of one corner
# ==============================================================

proc load_corner {corner sdc} {
    global design folder
    set platform $::env(FLOW_HOME)/platforms/asap7
    source $platform/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
        read_liberty $folder/lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }

    # As in the mode sessions, the parasitics come before the SDC for its
    # clock arrivals and again after it for the loads it sets.
    set spef $::env(MACRO_SPEF)
    read_db $::env(MACRO_DB)
    read_spef $spef
    set ::clock_tree_built 1
    set ::env(SIGNOFF_CORNER) $corner
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    puts "INFO $corner: [file tail $::env(MACRO_DB)], [file tail $spef], $sdc"
}

# Macro instances of the database, name and master. The database keeps
# the brackets of a name escaped, the timer does not.
proc database_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set found [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
        }
    }
    return $found
}

proc edges_of {cell} { lindex [get_timing_edges -of_objects $cell] 0 }

if {$step eq "arcs"} {

    # ==============================================================
    # Arc delays on the macro paths
    # ==============================================================

    set corner $::env(MACRO_CORNER)
    load_corner $corner constraints/func.sdc
    set scene [sta::find_scene default]

    # Cones: back from the macro inputs to the first registers, forward
    # from the macro outputs to the next ones. The clock pins are left out.
    set macros  [get_cells -filter "ref_name =~ fake*"]
    set inputs  [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $macros -filter "direction == output"]
    set cone {}
    foreach pin [concat [get_fanin -to $inputs -flat] [get_fanout -from $outputs -flat]] {
        dict set cone [get_full_name $pin] 1
    }
    set cells {}
    foreach cell [concat [get_fanin -to $inputs -flat -only_cells] [get_fanout -from $outputs -flat -only_cells]] {
        if {[get_property $cell ref_name] ni {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}} {
            dict set cells [get_full_name $cell] $cell
        }
    }
    puts "INFO $corner: [dict size $cells] standard cells and [dict size $cone] pins on the macro paths"

    # Delay arcs that end in the cone, and setup and hold arcs of the
    # registers that the macro outputs reach
    proc arc_values {} {
        global cells cone scene
        set values {}
        dict for {name cell} $cells {
            foreach edge [edges_of $cell] {
                set to   [get_full_name [$edge to_pin]]
                set from [get_full_name [$edge from_pin]]
                if {![dict exists $cone $to]} continue
                set role [$edge role]
                if {[sta::timing_role_is_check $role]} {
                    if {$role ni {setup hold}} continue
                    set kind $role
                } else {
                    set kind delay
                }
                set side [expr {$kind eq "hold" ? "min" : "max"}]
                foreach arc [$edge timing_arcs] {
                    dict set values [list $kind $from $to [$arc from_edge_name] [$arc to_edge_name]] \
                        [ps [$edge arc_delay $arc $scene $side]]
                }
            }
        }
        return $values
    }

    set input_pins {}
    dict for {name cell} $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] { dict set input_pins [get_full_name $pin] $pin }
    }

    # Each corner first with its own slews
    set own [arc_values]

    # Then with the input slews of TT at every cell input, so that a ratio
    # compares the cells alone. The TT session writes those slews.
    set slews $folder/slews_TT.txt
    if {$corner eq "TT"} {
        set out [open $slews.new w]
        dict for {name pin} $input_pins {
            set vertex [lindex [$pin vertices] 0]
            set line [list $name]
            foreach {rf side} {rise max fall max rise min fall min} { lappend line [ps [$vertex slew $rf $side]] }
            puts $out $line
        }
        close $out
        file rename -force $slews.new $slews
        set fixed $own
    } else {
        set assigned 0
        foreach line [read_lines $slews] {
            if {[llength $line] != 5 || ![dict exists $input_pins [lindex $line 0]]} {
                error "slew line not on this netlist: $line"
            }
            set pin [dict get $input_pins [lindex $line 0]]
            foreach {rf side} {rise max fall max rise min fall min} value [lrange $line 1 end] {
                set_assigned_transition -$rf -$side $value $pin
            }
            incr assigned
        }
        if {$assigned != [dict size $input_pins]} { error "$assigned TT slews for [dict size $input_pins] cell inputs" }
        set fixed [arc_values]
    }

    set out [open $folder/arcs_$corner.txt.new w]
    puts $out "# Generated by scripts/macro_timing.tcl: kind from to edges, own slew and TT slew values in ps"
    dict for {key value} $own {
        puts $out [list {*}$key $value [dict get $fixed $key]]
    }
    close $out
    file rename -force $folder/arcs_$corner.txt.new $folder/arcs_$corner.txt
    puts "INFO $corner: [dict size $own] arcs written"

} elseif {$step eq "ratios"} {

    # ==============================================================
    # Corner ratios of the cells on the macro paths
    # ==============================================================

    # Arcs under 1 ps at TT are left out, since their ratios swing on a
    # fraction of a picosecond. So are negative hold times, which grow more
    # negative at SS and so relax the check, while the macro views have
    # positive ones.
    set floor 1.0

    proc arcs {corner} {
        global folder
        set values {}
        foreach line [lrange [read_lines $folder/arcs_$corner.txt] 1 end] {
            if {[llength $line] != 7 || ![string is double -strict [lindex $line 5]] || ![string is double -strict [lindex $line 6]]} {
                error "arcs_$corner.txt: cannot parse: $line"
            }
            dict set values [lrange $line 0 4] [lrange $line 5 6]
        }
        if {![dict size $values]} { error "arcs_$corner.txt holds no arc" }
        return $values
    }

    proc quantile {sorted fraction} {
        lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
    }

    set typical [arcs TT]
    set out [open $folder/ratios.txt.new w]
    puts $out "# Generated by scripts/macro_timing.tcl from the arcs of TT, SS and FF"
    foreach corner $corners {
        set values [arcs $corner]
        if {[dict size $values] != [dict size $typical]} { error "$corner has [dict size $values] arcs, TT [dict size $typical]" }
        foreach kind {delay setup hold} {
            foreach {slew index} {tt 1 own 0} {
                set ratios {}
                set left 0
                dict for {key pair} $values {
                    if {[lindex $key 0] ne $kind} continue
                    set base [lindex [dict get $typical $key] $index]
                    set value [lindex $pair $index]
                    if {$base < $floor || $value <= 0} { incr left; continue }
                    lappend ratios [expr {$value / $base}]
                }
                if {![llength $ratios]} { error "no $kind arc of $corner to compare" }
                set ratios [lsort -real $ratios]
                puts $out [format "dist %s %s %s %d %d %.3f %.3f %.3f %.3f %.3f" $corner $kind $slew [llength $ratios] $left \
                    [lindex $ratios 0] [quantile $ratios 0.1] [quantile $ratios 0.5] [quantile $ratios 0.9] [lindex $ratios end]]
                set chosen($corner,$kind,$slew) [list [quantile $ratios 0.1] [quantile $ratios 0.9]]
            }
        }
    }

    # A macro's setup and hold times take the 90th percentile at both
    # corners, the larger requirement. The flops' hold times grow at FF as
    # well as at SS. Its delays take the 90th percentile at SS, a slower
    # read for setup, and the 10th at FF, a faster read for hold.
    foreach corner $corners {
        set delay [lindex $chosen($corner,delay,tt) [expr {$corner eq "SS" ? 1 : 0}]]
        puts $out [format "ratio %s %.3f %.3f %.3f" $corner $delay \
            [lindex $chosen($corner,setup,tt) 1] [lindex $chosen($corner,hold,tt) 1]]
    }
    close $out
    file rename -force $folder/ratios.txt.new $folder/ratios.txt

} elseif {$step eq "timing"} {

    # ==============================================================
    # Paths into and out of every macro
    # ==============================================================

    set corner $::env(MACRO_CORNER)
    set mode   $::env(MACRO_MODE)
    load_corner $corner constraints/$mode.sdc
    set scene  [sta::find_scene default]
    set macros [database_macros]

    set ratio {}
    foreach line [read_lines $folder/ratios.txt] {
        if {[lindex $line 0] eq "ratio" && [lindex $line 1] eq $corner} { set ratio [lrange $line 2 4] }
    }
    if {[llength $ratio] != 3} { error "ratios.txt gives no ratio for $corner" }
    lassign $ratio delay_ratio setup_ratio hold_ratio
    puts "INFO $corner $mode: macro delays times $delay_ratio, setup times $setup_ratio, hold times $hold_ratio"

    proc instance_of {name} {
        set slash [string last / $name]
        expr {$slash < 0 ? $name : [string range $name 0 [expr {$slash - 1}]]}
    }

    proc pin_or_port {name} {
        expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}
    }

    # Group of a path by its two ends
    proc group_of {start end} {
        global macros
        if {[string match u_mbist.* $start] || [string match u_mbist.* $end]} { return bist }
        if {[dict exists $macros $start]} {
            return [expr {[string match fakeregfile* [dict get $macros $start]] ? "stage_read" : "syn"}]
        }
        return [expr {[string match fakeregfile* [dict get $macros $end]] ? "stage_write" : "writeback"}]
    }

    # Clock pins of the BIST controller, whose paths into the macros get a
    # search of their own
    set bist_starts {}
    foreach pin [all_registers -clock_pins] {
        if {[string match u_mbist.* [get_full_name $pin]]} { lappend bist_starts $pin }
    }

    # Worst slack of each group through one macro, with the access time
    # out of it and the check margin into it, derates included. Every
    # endpoint behind the macro is listed once, and every macro pin with
    # its 30 worst paths. In capture and shift, where both sides of the
    # macro multiplexers are timed, a functional path to a pin is missed
    # only when 30 BIST paths to it are worse. The timer frees the paths of
    # one search at the next, so each list is read out before the next
    # search. The register file's outputs follow rclk.
    proc macro_paths {name side} {
        global bist_starts
        set cell [get_cells $name]
        set clock_arrival ""
        foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
            if {![string match */wclk [get_full_name $pin]]} { set clock_arrival [get_property $pin arrival_${side}_rise] }
        }
        set queries [list [list -from $cell -endpoint_path_count 1] [list -to $cell -endpoint_path_count 30]]
        if {[llength $bist_starts]} { lappend queries [list -from $bist_starts -to $cell -endpoint_path_count 1] }
        set found  {}
        set access {}
        set margin {}
        foreach query $queries {
            foreach end [find_timing_paths {*}$query -path_delay $side -group_path_count 1000000] {
                if {![$end is_check] && ![$end is_path_delay]} continue
                set launch [[$end path] start_path]
                set start_pin [get_full_name [$launch pin]]
                set end_pin   [get_full_name [$end pin]]
                set start [instance_of $start_pin]
                set stop  [instance_of $end_pin]
                set group [group_of $start $stop]
                set slack [$end slack]
                if {![dict exists $found $group] || $slack < [lindex [dict get $found $group] 0]} {
                    dict set found $group [list $slack $start_pin $end_pin]
                }
                if {$start eq $name && [string is double -strict $clock_arrival]} {
                    lappend access [expr {1e12 * [$launch arrival] - $clock_arrival}]
                }
                if {$stop eq $name && [$end is_check]} { lappend margin [expr {1e12 * [$end margin]}] }
            }
        }
        set pick [expr {$side eq "max" ? "max" : "min"}]
        list $found \
            [expr {[llength $access] ? [format %.2f [tcl::mathfunc::$pick {*}$access]] : ""}] \
            [expr {[llength $margin] ? [format %.2f [tcl::mathfunc::max {*}$margin]] : ""}]
    }

    set out [open $folder/timing_${corner}_$mode.txt.new w]
    puts $out "# Generated by scripts/macro_timing.tcl: $corner $mode, slack and figures in ps"
    dict for {name master} $macros { puts $out [list macro $name $master] }
    close [open $folder/paths_${corner}_$mode.txt.new w]

    foreach state {view scaled} {

        # View: the SDC's own corner factors. Scaled: each macro arc takes
        # its view value times this database's ratio, with 10% on top, as a
        # check of the factors that the SDC carries.
        if {$state eq "scaled"} {
            foreach macro [lsort -unique [dict values $macros]] {
                set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
                set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
                set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
                set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
            }
            dict for {name master} $macros {
                foreach edge [edges_of [get_cells $name]] {
                    set role [$edge role]
                    set from [$edge from_pin]
                    set to   [$edge to_pin]
                    foreach arc [$edge timing_arcs] {
                        set rf [$arc to_edge_name]
                        foreach side {max min} {
                            set value [expr {1e12 * [$edge arc_delay $arc $scene $side]}]
                            if {$role in {setup hold}} {
                                set_assigned_check -$role -$rf -$side -clock [$arc from_edge_name] \
                                    -from $from -to $to [expr {$value * [set ${role}_ratio]}]
                            } elseif {![sta::timing_role_is_check $role]} {
                                set_assigned_delay -cell -$rf -$side -from $from -to $to [expr {$value * $delay_ratio}]
                            }
                        }
                    }
                }
            }
        }

        foreach {check side} {setup max hold min} {
            set group_worst {}
            dict for {name master} $macros {
                lassign [macro_paths $name $side] found access margin
                foreach {group entry} $found {
                    lassign $entry slack start stop
                    puts $out [list slack $state $name $group $check [ps $slack] $start $stop]
                    if {![dict exists $group_worst $group] || $slack < [lindex [dict get $group_worst $group] 0]} {
                        dict set group_worst $group [list $slack $start $stop]
                    }
                }
                if {$access ne ""} { puts $out [list access $state $name $side $access] }
                if {$margin ne ""} { puts $out [list margin $state $name $check $margin] }
            }
            foreach {group entry} $group_worst {
                lassign $entry slack start stop
                set paths $folder/paths_${corner}_$mode.txt.new
                set title [open $paths a]
                puts $title "==== $state $corner $mode $group $check [ps $slack]"
                close $title
                report_checks -from [pin_or_port $start] -to [pin_or_port $stop] -path_delay $side \
                    -format full_clock_expanded -digits 2 >> $paths
            }
        }
    }

    puts $out done
    close $out
    file rename -force $folder/timing_${corner}_$mode.txt.new $folder/timing_${corner}_$mode.txt
    file rename -force $folder/paths_${corner}_$mode.txt.new $folder/paths_${corner}_$mode.txt
    puts "INFO $corner $mode: [dict size $macros] macros timed"

} elseif {$step eq "report"} {
    # ==============================================================
    # Report
    # ==============================================================

    set failed 0
    proc result {item ok message} {
        global failed
        puts [format "%-4s %-9s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
        if {!$ok} { incr failed }
    }

    if {[info exists ::env(MACRO_LIST)] && $::env(MACRO_LIST) ne ""} {
        set macro_list {}
        foreach line [read_lines $::env(MACRO_LIST)] {
            if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
            lappend macro_list {*}$line
        }
    }
    set groups {syn writeback stage_read stage_write bist}
    set unparsed {}
    set parsed 0

    # Ratios
    set ratio_file $folder/ratios.txt
    set dist {}
    set ratio {}
    if {![file exists $ratio_file]} {
        lappend unparsed "$ratio_file is missing"
    } else {
        foreach line [lrange [read_lines $ratio_file] 1 end] {
            if {[lindex $line 0] eq "dist" && [llength $line] == 11 && [lindex $line 1] in $corners
                && [string is integer -strict [lindex $line 4]] && [string is double -strict [lindex $line 9]]} {
                dict set dist [lrange $line 1 3] [lrange $line 4 end]
            } elseif {[lindex $line 0] eq "ratio" && [llength $line] == 5 && [lindex $line 1] in $corners
                      && [string is double -strict [lindex $line 2]] && [string is double -strict [lindex $line 3]]
                      && [string is double -strict [lindex $line 4]]} {
                dict set ratio [lindex $line 1] [lrange $line 2 4]
            } else {
                lappend unparsed "ratios.txt: $line"
                continue
            }
            incr parsed
        }
    }

    # Timing of each corner and mode
    set database {}
    set finished {}
    set slack    {}
    set reached  {}
    set figures  {}
    set side_worst {}
    foreach corner $corners {
        foreach mode $modes {
            set file $folder/timing_${corner}_$mode.txt
            if {![file exists $file]} { lappend unparsed "[file tail $file] is missing"; continue }
            set lines [read_lines $file]
            if {[lindex $lines end] ne "done"} { lappend unparsed "[file tail $file] ends before its session did" }
            foreach line [lrange $lines 1 end-1] {
                set kind [lindex $line 0]
                if {$kind eq "macro" && [llength $line] == 3} {
                    dict set database $corner,$mode [lindex $line 1] [lindex $line 2]
                } elseif {$kind eq "slack" && [llength $line] == 8 && [lindex $line 1] in {view scaled}
                          && [lindex $line 3] in $groups && [lindex $line 4] in {setup hold}
                          && [string is double -strict [lindex $line 5]]} {
                    lassign $line - state name group check value start stop
                    set direction [expr {[string first $name/ $start] == 0 ? "out" : [string first $name/ $stop] == 0 ? "in" : ""}]
                    if {$direction eq ""} { lappend unparsed "[file tail $file]: neither end on $name: $line"; continue }
                    dict set slack $corner $mode $state $name $check $group [list $value $start $stop]
                    dict set reached $corner,$mode,$state,$name,$check,$direction 1
                    set key $corner,$state,$name,$check,$direction
                    if {![dict exists $side_worst $key] || $value < [dict get $side_worst $key]} {
                        dict set side_worst $key $value
                    }
                    dict set reached $corner,$mode,$state,$name,$check,$group 1
                } elseif {$kind in {access margin} && [llength $line] == 5 && [lindex $line 1] in {view scaled}
                          && [lindex $line 3] in {max min setup hold} && [string is double -strict [lindex $line 4]]} {
                    lassign $line - state name side value
                    dict set figures $corner,$mode,$state,$name,$side $value
                } else {
                    lappend unparsed "[file tail $file]: $line"
                    continue
                }
                incr parsed
            }
            dict set finished $corner,$mode 1
        }
    }
    result parse [expr {![llength $unparsed]}] "$parsed lines read, [llength $unparsed] not understood"
    foreach line [lrange $unparsed 0 9] { puts "INFO not understood: $line" }

    # Every listed macro has paths both ways in every corner, mode and
    # state, and the database holds no macro outside the list. Shift is the
    # exception for hold out of a macro, since its SDC leaves hold from
    # registers to the D pins of scan flops untimed, and every register
    # that a macro output reaches is a scan flop. The BIST group keeps the
    # worse of its two directions, so it stands for both.
    set missing {}
    set unlisted {}
    foreach key [dict keys $finished] {
        lassign [split $key ,] corner mode
        foreach name $macro_list {
            if {![dict exists $database $key $name]} { lappend missing "$name not in the database ($corner $mode)"; continue }
            foreach state {view scaled} {
                foreach check {setup hold} {
                    foreach direction {in out} {
                        if {$mode eq "shift" && $check eq "hold" && $direction eq "out"} continue
                        if {![dict exists $reached $corner,$mode,$state,$name,$check,$direction]
                            && ![dict exists $reached $corner,$mode,$state,$name,$check,bist]} {
                            lappend missing "$name has no $check path $direction ($corner $mode $state)"
                        }
                    }
                }
            }
        }
        if {[dict exists $database $key]} {
            foreach name [dict keys [dict get $database $key]] {
                if {$name ni $macro_list} { lappend unlisted "$name ($corner $mode)" }
            }
        }
    }
    set complete [expr {[dict size $finished] == [llength $corners] * [llength $modes]}]
    result macros [expr {$complete && ![llength $missing] && ![llength $unlisted]}] \
        "[llength $macro_list] listed macros in [dict size $finished] of [expr {[llength $corners] * [llength $modes]}] corner and mode results, [llength $missing] gaps, [llength $unlisted] macros not listed"
    foreach line [lrange [concat $missing $unlisted] 0 9] { puts "INFO missing: $line" }

    # Functional groups in func, the BIST group in mbist
    set absent {}
    foreach corner $corners {
        foreach name $macro_list {
            if {![dict exists $database $corner,func $name]} { lappend absent "$name has no func results at $corner"; continue }
            set wanted [expr {[string match fakeregfile* [dict get $database $corner,func $name]] ? {stage_read stage_write} : {syn writeback}}]
            foreach {mode groups_wanted} [list func $wanted mbist bist] {
                foreach group $groups_wanted {
                    foreach check {setup hold} {
                        if {![dict exists $reached $corner,$mode,scaled,$name,$check,$group]} {
                            lappend absent "$name $group $check ($corner $mode)"
                        }
                    }
                }
            }
        }
    }
    result groups [expr {![llength $absent]}] "functional groups in func and BIST in mbist, [llength $absent] missing"
    foreach line [lrange $absent 0 9] { puts "INFO missing group: $line" }

    # Ratios and figures
    set empty {}
    foreach corner $corners {
        if {![dict exists $ratio $corner]} { lappend empty "ratio of $corner" }
        foreach kind {delay setup hold} {
            foreach slew {tt own} {
                if {![dict exists $dist [list $corner $kind $slew]]} { lappend empty "$corner $kind arcs at $slew slew" }
            }
        }
        foreach name $macro_list {
            foreach side {max min setup hold} {
                if {![dict exists $figures $corner,func,view,$name,$side]} { lappend empty "$side of $name at $corner" }
            }
        }
    }
    result sections [expr {![llength $empty]}] "ratios, arc spreads and macro figures, [llength $empty] empty"
    foreach line [lrange $empty 0 9] { puts "INFO empty: $line" }

    if {$failed} {
        puts "FAIL report   not written, $failed items failed"
        exit 1
    }

    # ==============================================================
    # Tables for the run record
    # ==============================================================

    set out [open $folder/macro_timing.txt w]
    puts $out "Generated by scripts/macro_timing.tcl from [file normalize $folder]\n"

    puts $out "Ratios to TT of the standard-cell arcs on the macro paths, at the TT input slews and at their own"
    puts $out [format "%-6s %-6s %-5s %7s %6s %7s %7s %7s %7s %7s" corner kind slew arcs left min p10 median p90 max]
    foreach corner $corners {
        foreach kind {delay setup hold} {
            foreach slew {tt own} {
                set key [list $corner $kind $slew]
                puts $out [format "%-6s %-6s %-5s %7d %6d %7.3f %7.3f %7.3f %7.3f %7.3f" {*}$key {*}[dict get $dist $key]]
            }
        }
    }
    puts $out ""
    puts $out "Ratios applied to the macro views"
    puts $out [format "%-6s %8s %8s %8s" corner delays setup hold]
    foreach corner $corners { puts $out [format "%-6s %8.3f %8.3f %8.3f" $corner {*}[dict get $ratio $corner]] }
    puts $out ""

    # Requirement: the view values with the derates of the SDC, the
    # latest access, the earliest and the largest margins of each type
    set masters {}
    foreach name $macro_list { dict set masters [dict get $database SS,func $name] 1 }
    puts $out "Macro timing in ps with the SDC derates, view and scaled, in func"
    puts $out [format "%-18s %-6s %-6s %10s %10s %8s %8s" type corner state "access max" "access min" setup hold]
    foreach master [dict keys $masters] {
        foreach corner $corners {
            foreach state {view scaled} {
                set row {}
                foreach {side pick} {max max min min setup max hold max} {
                    set values {}
                    foreach name $macro_list {
                        if {[dict get $database $corner,func $name] eq $master && [dict exists $figures $corner,func,$state,$name,$side]} {
                            lappend values [dict get $figures $corner,func,$state,$name,$side]
                        }
                    }
                    lappend row [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : "-"}]
                }
                puts $out [format "%-18s %-6s %-6s %10s %10s %8s %8s" $master $corner $state {*}$row]
            }
        }
    }
    puts $out ""

    # Limits that the block absorbs: each path holds one macro arc, so a
    # figure can move by the worst slack of its side over the four modes.
    puts $out "Largest access, setup and hold and smallest early access in ps that the block absorbs, derates included"
    puts $out [format "%-18s %-6s %10s %10s %8s %8s" type corner "access max" "access min" setup hold]
    foreach master [dict keys $masters] {
        foreach corner $corners {
            set row {}
            foreach {side check direction sign} {max setup out 1 min hold out -1 setup setup in 1 hold hold in 1} {
                set limits {}
                foreach name $macro_list {
                    if {[dict get $database $corner,func $name] ne $master} continue
                    if {![dict exists $figures $corner,func,view,$name,$side] || ![dict exists $side_worst $corner,view,$name,$check,$direction]} continue
                    lappend limits [expr {[dict get $figures $corner,func,view,$name,$side] + $sign * [dict get $side_worst $corner,view,$name,$check,$direction]}]
                }
                lappend row [expr {![llength $limits] ? "-" : [format %.1f [expr {$sign > 0 ? [tcl::mathfunc::min {*}$limits] : [tcl::mathfunc::max {*}$limits]}]]}]
            }
            puts $out [format "%-18s %-6s %10s %10s %8s %8s" $master $corner {*}$row]
        }
    }
    puts $out ""

    # Worst slack of each macro and group over the modes
    foreach {state title} {scaled "the scaled views" view "the kit's views"} {
        puts $out "Worst slack in ps of each macro and group over the four modes, with $title (mode of the worst)"
        puts $out [format "%-40s %-11s %18s %18s %18s %18s" macro group "SS setup" "SS hold" "FF setup" "FF hold"]
        foreach name $macro_list {
            foreach group $groups {
                set row {}
                set any 0
                foreach corner $corners {
                    foreach check {setup hold} {
                        set best ""
                        foreach mode $modes {
                            if {![dict exists $slack $corner $mode $state $name $check $group]} continue
                            set value [lindex [dict get $slack $corner $mode $state $name $check $group] 0]
                            if {$best eq "" || $value < [lindex $best 0]} { set best [list $value $mode] }
                        }
                        if {$best eq ""} { lappend row "-" } else { lappend row [format "%.1f %s" {*}$best]; set any 1 }
                    }
                }
                if {$any} { puts $out [format "%-40s %-11s %18s %18s %18s %18s" $name $group {*}$row] }
            }
        }
        puts $out ""
    }

    # Worst of each mode and group, with its ends
    puts $out "Worst slack in ps of each corner, mode and group, scaled views"
    puts $out [format "%-6s %-8s %-11s %-6s %8s  %s" corner mode group check slack "start -> end"]
    foreach corner $corners {
        foreach mode $modes {
            foreach group $groups {
                foreach check {setup hold} {
                    set best ""
                    foreach name $macro_list {
                        if {![dict exists $slack $corner $mode scaled $name $check $group]} continue
                        set entry [dict get $slack $corner $mode scaled $name $check $group]
                        if {$best eq "" || [lindex $entry 0] < [lindex $best 0]} { set best $entry }
                    }
                    if {$best eq ""} continue
                    lassign $best value start stop
                    puts $out [format "%-6s %-8s %-11s %-6s %8.1f  %s -> %s" $corner $mode $group $check $value $start $stop]
                    set key $corner,$check
                    if {![info exists worst($key)] || $value < [lindex $worst($key) 0]} {
                        set worst($key) [list $value $mode $group $start $stop]
                    }
                    set view_entry ""
                    foreach name $macro_list {
                        if {![dict exists $slack $corner $mode view $name $check $group]} continue
                        set entry [dict get $slack $corner $mode view $name $check $group]
                        if {$view_entry eq "" || [lindex $entry 0] < $view_entry} { set view_entry [lindex $entry 0] }
                    }
                    if {$view_entry ne "" && (![info exists view_worst($key)] || $view_entry < $view_worst($key))} {
                        set view_worst($key) $view_entry
                    }
                }
            }
        }
    }
    close $out

    foreach corner $corners {
        puts [format "INFO ratio    %s delays x%.3f, setup x%.3f, hold x%.3f" $corner {*}[dict get $ratio $corner]]
    }
    foreach corner $corners {
        foreach check {setup hold} {
            lassign $worst($corner,$check) value mode group start stop
            puts [format "INFO worst    %s %-5s %7.1f ps scaled (%7.1f ps with the views), %s %s: %s -> %s" \
                $corner $check $value $view_worst($corner,$check) $mode $group $start $stop]
        }
    }
    puts "INFO tables in $folder/macro_timing.txt"
} else {
    error "MACRO_STEP $step is none of arcs, ratios, timing and report"
}
