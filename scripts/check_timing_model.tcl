# ==============================================================
# check_timing_model.tcl  Port slack of the model against the block
# ==============================================================
# CHECK_STAGE=flat CHECK_CORNER=SS CHECK_DIR=dir [CHECK_BUILD=build] [CHECK_VIEWS=dir] openroad -exit scripts/check_timing_model.tcl
# CHECK_STAGE=top CHECK_CORNER=SS CHECK_DIR=dir CHECK_MODEL=X.lib CHECK_SLACKS=X.txt sta -exit scripts/check_timing_model.tcl

set design    didgeridoo_ru
set platform  $::env(FLOW_HOME)/platforms/asap7
set corner    $::env(CHECK_CORNER)
set folder    $::env(CHECK_DIR)
set stage     $::env(CHECK_STAGE)
set tolerance 5.0
set failed    0

# Drive of the data inputs and load of the outputs at each point. The
# clock ports keep the budgets' BUFx4, at which the model's tree is timed.
set points {
    nominal  BUFx4_ASAP7_75t_R    10
    strong   BUFx16f_ASAP7_75t_R  60
    weak     BUFx2_ASAP7_75t_R    1.5
}

proc result {item ok message} {
    global failed
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    if {!$ok} { incr failed }
}

proc ps {seconds} { expr {1e12 * $seconds} }

# Worst setup and hold slack of every signal port but the clocks at one
# point, in ps or none. A port that meets no pin inside is none, since
# the timer gives its vertex a slack without any path.
proc port_slacks {point {unconnected {}}} {
    set clocks [clock_ports]
    set bits {}
    foreach port [get_ports *] {
        foreach bit [get_ports [get_full_name $port]] { dict set bits [get_full_name $bit] $bit }
    }
    set lines {}
    foreach port [lsort -dictionary [dict keys $bits]] {
        set bit       [dict get $bits $port]
        set direction [get_property $bit direction]
        if {$direction ni {input output} || $port in $clocks} continue
        set line [list $point $port $direction]
        foreach side {max min} {
            set slack [expr {$port in $unconnected ? "none" : [get_property $bit slack_$side]}]
            lappend line [expr {[string is double -strict $slack] && abs($slack) < 1e9 ? [format %.2f $slack] : "none"}]
        }
        lappend lines $line
    }
    return $lines
}

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] { foreach pin [$clock sources] { lappend names [get_full_name $pin] } }
    return $names
}

# Every input but the clocks takes the point's driver, every output its load
proc apply_point {cell load} {
    set clocks [clock_ports]
    set data   [lmap port [all_inputs] { expr {[get_full_name $port] in $clocks ? [continue] : $port} }]
    set_driving_cell -lib_cell $cell -pin Y $data
    set_load $load [all_outputs]
}

# As sign-off times the block
proc signoff_settings {} {
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

if {$stage eq "flat"} {

    # ==============================================================
    # Flat block of this corner
    # ==============================================================

    source $platform/liberty_suppressions.tcl
    set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build"}]
    set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build/views/model/lib"}]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
        read_liberty $views/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }

    set spef $build/signoff/full/parasitics/$corner.spef
    read_db $build/final/$design.odb
    read_spef $spef
    set ::clock_tree_built 1
    set ::env(SIGNOFF_CORNER) $corner
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    signoff_settings
    sta::worst_slack_cmd max
    puts "INFO $corner: final database, [file tail $spef], constraints/func.sdc"

    set unconnected {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![llength [[$bterm getNet] getITerms]]} { lappend unconnected [$bterm getName] }
    }
    puts "INFO [llength $unconnected] ports meet no pin inside: $unconnected"

    # OpenSTA keeps the wire of a port's net as it was reduced with the
    # old load, so the parasitics are read again at each point.
    apply_point {*}[lrange $points 1 2]
    read_spef $spef
    set flat [port_slacks nominal $unconnected]
    write_sdc -no_timestamp -digits 4 $folder/func_effective.sdc

    # Arrival at each pin that a port budget refers to, latest and earliest
    set out [open $folder/references.txt w]
    foreach key [array names ::clock_arrival::chosen] {
        set pin    $::clock_arrival::chosen($key)
        set vertex [lindex [$pin vertices] 0]
        set times  {}
        foreach side {max min} {
            dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
                if {[lindex $edge 2] eq "rise"} { lappend times [format %.4f [ps $time]] }
            }
        }
        if {[llength $times] != 2} { error "no single clock arrival at [get_full_name $pin]" }
        puts $out [list [get_full_name $pin] {*}$times]
        puts [format "INFO reference %-5s %-40s late %7.1f early %7.1f ps" [lindex [split $key ,] 0] [get_full_name $pin] {*}$times]
    }
    close $out

    # ==============================================================
    # Clock insertion of each tree
    # ==============================================================

    set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input && name =~ *clk"]
    set sinks {}
    foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] [list $pin register] }
    foreach pin $macro_clocks { dict set sinks [get_full_name $pin] [list $pin sram] }
    set trees {clk,register core clk,sram sram pclk,register apb tck,register tap}
    dict for {name sink} $sinks {
        lassign $sink pin kind
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
                lassign $edge clock scene source
                if {$source ne "rise" || ![dict exists $trees $clock,$kind]} continue
                set key [dict get $trees $clock,$kind],$side
                set time [ps $time]
                if {![info exists insertion($key)] || ($side eq "max") == ($time > $insertion($key))} {
                    set insertion($key) $time
                }
                dict set counted [dict get $trees $clock,$kind] $name 1
            }
        }
    }
    foreach tree {core sram apb tap} {
        if {![info exists insertion($tree,min)]} { result insertion 0 "no sink of the $tree tree is clocked"; continue }
        puts [format "INFO insertion %-4s %-2s %5d sinks  min %6.1f  max %6.1f ps" $tree $corner \
            [dict size [dict get $counted $tree]] $insertion($tree,min) $insertion($tree,max)]
    }

    # ==============================================================
    # Wrapper with the block as one instance
    # ==============================================================

    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bus  $name
        set index ""
        regexp {^(.*)\[(\d+)\]$} $name -> bus index
        dict lappend buses $bus $index
        set direction($bus) [string tolower [$bterm getIoType]]
    }
    set out [open $folder/wrapper.v w]
    puts $out "// Generated by scripts/check_timing_model.tcl\nmodule ${design}_top ("
    set declarations {}
    dict for {bus indices} $buses {
        set range [expr {[lindex $indices 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
        lappend declarations "    $direction($bus) $range$bus"
    }
    puts $out "[join $declarations ,\n]\n);"
    puts $out "$design u_block ([join [lmap bus [dict keys $buses] { format "\n    .%s(%s)" $bus $bus }] ,]\n);\nendmodule"
    close $out

    # ==============================================================
    # Port slacks at the other points
    # ==============================================================

    foreach {point cell load} [lrange $points 3 end] {
        apply_point $cell $load
        read_spef $spef
        lappend flat {*}[port_slacks $point $unconnected]
        puts "INFO $point: $cell on the data inputs, $load fF on the outputs"
    }
    set out [open $folder/flat_slack.txt.new w]
    puts $out [join $flat \n]
    close $out
    file rename -force $folder/flat_slack.txt.new $folder/flat_slack.txt

} else {

    # ==============================================================
    # Model read back
    # ==============================================================

    # The chip's own cells supply the port drivers of the budgets.
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    set model $::env(CHECK_MODEL)
    sta::redirect_string_begin
    set refused [catch {read_liberty $model} message]
    set text [sta::redirect_string_end]
    set warnings [lmap line [split $text \n] { expr {[regexp {^(Warning|Error)} $line] ? $line : [continue]} }]
    if {$refused} { lappend warnings "Error: $message" }
    foreach line [lrange $warnings 0 4] { puts "INFO OpenSTA: $line" }

    # Yosys reads the syntax more strictly than OpenSTA, a missing
    # semicolon for one, and prints nothing for a clean file.
    set yosys_refused [catch {exec yosys -q -p "read_liberty -lib $model" 2>@1} said]
    set said [string trim $said]
    foreach line [lrange [split $said \n] 0 4] { if {$line ne ""} { puts "INFO yosys: $line" } }
    result liberty [expr {!$refused && ![llength $warnings] && !$yosys_refused && $said eq ""}] \
        "$corner: [file tail $model], [llength $warnings] warnings and errors from OpenSTA, yosys read_liberty -lib [expr {$yosys_refused || $said ne "" ? "complains" : "reads it cleanly"}]"
    if {$refused} { exit 1 }

    # ==============================================================
    # Block as a model instance
    # ==============================================================

    read_verilog $folder/wrapper.v
    link_design ${design}_top
    puts "INFO $corner: [file tail $::env(CHECK_MODEL)] as u_block, with the budgets of constraints/func.sdc"

    set references {}
    foreach line [split [string trim [read [set in [open $folder/references.txt]]]] \n] {
        dict set references [lindex $line 0] [lrange $line 1 2]
    }
    close $in

    # The block's constraints are read back as written, and those on the
    # ports and clocks are applied to the wrapper. A budget against a
    # register's clock pin becomes a budget against the clock edge, moved
    # by that pin's arrival in the flat block. Derates are left out,
    # because the model already holds them, and so is every constraint on
    # an inner pin, cell or net.
    set reader [interp create -safe]
    foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
        $reader eval [list proc get_$kind {args} "return \[object $kind \[lindex \$args end\]\]"]
    }
    $reader eval {
        rename list object
        proc list {args} { set names {}; foreach item $args { lappend names {*}[lindex $item 1] }; return [object [lindex $args 0 0] $names] }
    }
    $reader eval { proc current_design {args} {} }
    set commands {}
    proc collect {args} { lappend ::commands $args }
    $reader alias unknown collect
    $reader invokehidden source $folder/func_effective.sdc
    interp delete $reader

    set left    {}
    set bounded {}
    set held    {}
    foreach command $commands {
        set name [lindex $command 0]
        set words {}
        set inner 0
        set offset ""
        set side ""
        for {set at 1} {$at < [llength $command]} {incr at} {
            set word [lindex $command $at]
            if {$word eq "-reference_pin"} {
                incr at
                set offset [dict get $references [lindex $command $at 1]]
                continue
            }
            if {$word in {-max -min}} { set side $word }
            if {[llength $word] == 2 && [lindex $word 0] in {ports pins clocks cells nets lib_cells lib_pins}} {
                lassign $word kind names
                if {$kind in {ports clocks}} {
                    set word [get_$kind $names]
                } else {
                    set inner 1
                }
            }
            lappend words $word
        }
        if {$inner || $name eq "set_timing_derate"} { dict incr left $name; continue }
        if {$name eq "set_case_analysis"} {
            lassign [lindex $command end] kind names
            if {$kind eq "ports"} { foreach port $names { dict set held $port 1 } }
        }
        if {$name eq "set_max_delay" && "-ignore_clock_latency" in $words && [set at [lsearch $words -to]] >= 0} {
            lassign [lindex $command $at+2] kind names
            if {$kind eq "ports"} { foreach port $names { dict set bounded $port 1 } }
        }
        if {$offset ne ""} {
            if {$side eq ""} { error "$name with a reference pin names neither -max nor -min" }
            set shift [lindex $offset [expr {$side eq "-max" ? 0 : 1}]]
            lset words 0 [expr {[lindex $words 0] + ($name eq "set_input_delay" ? $shift : -$shift)}]
        }
        $name {*}$words
    }
    dict for {name count} $left { puts "INFO not applied to the wrapper: $count $name" }
    signoff_settings
    sta::worst_slack_cmd max
    set top {}
    foreach {point cell load} $points {
        apply_point $cell $load
        lappend top {*}[port_slacks $point]
    }
    set out [open $::env(CHECK_SLACKS) w]
    puts $out [join $top \n]
    close $out

    # ==============================================================
    # Comparison
    # ==============================================================

    # {point {port {direction setup hold}}} of a slack file
    proc slacks {file} {
        set found {}
        foreach line [split [string trim [read [set in [open $file]]]] \n] {
            if {[llength $line] != 5} { error "$file: cannot read '$line'" }
            dict set found [lindex $line 0] [lindex $line 1] [lrange $line 2 4]
        }
        close $in
        return $found
    }
    set flat [slacks $folder/flat_slack.txt]
    set top  [slacks $::env(CHECK_SLACKS)]

    foreach {point cell load} $points {
        if {![dict exists $flat $point] || ![dict exists $top $point]} {
            result setup 0 "$corner: no slacks at the $point point"
            continue
        }
        foreach {item column} {setup 1 hold 2} {
            set name     [expr {$point eq "nominal" ? $item : "${item}_$point"}]
            set compared 0
            set worst    {}
            set missing  {}
            dict for {port figures} [dict get $flat $point] {
                if {![dict exists $top $point $port]} { lappend missing "$port absent"; continue }
                set block [lindex $figures $column]
                set model [lindex [dict get $top $point $port] $column]
                # A port held by case analysis has no path, and the timer
                # gives the flat block's port a slack from its input delay alone.
                if {[dict exists $held $port]} continue
                if {[dict exists $bounded $port]} {
                    if {$point eq "nominal" && ($block ne "none" || $model ne "none")} {
                        puts [format "INFO %-5s %-18s block %9s  model %9s  not compared" $item $port $block $model]
                    }
                    continue
                }
                if {$block eq "none" && $model eq "none"} continue
                if {$block eq "none" || $model eq "none"} { lappend missing "$port block $block model $model"; continue }
                incr compared
                lappend worst [list [expr {$model - $block}] $port $block $model]
            }
            set worst [lsort -real -decreasing -index 0 [lmap row $worst { linsert $row 0 [expr {abs([lindex $row 0])}] }]]
            set over  [lmap row $worst { if {[lindex $row 0] <= $tolerance} continue; set row }]
            foreach row [lrange $over 0 9] {
                lassign $row size difference port block model
                puts [format "INFO %-12s %-18s block %9.1f  model %9.1f  difference %+7.1f ps" $name $port $block $model $difference]
            }
            foreach row [lrange $missing 0 9] { puts "INFO $name timed on one side only: $row" }
            set largest [expr {[llength $worst] ? [format "%+.1f ps at %s" [lindex $worst 0 1] [lindex $worst 0 2]] : "none"}]
            result $name [expr {$compared > 0 && ![llength $over] && ![llength $missing]}] \
                "$corner $point ($cell, $load fF): $compared ports, [llength $over] beyond $tolerance ps, [llength $missing] timed on one side only; largest difference $largest"
        }
    }
}

if {$failed} { exit 1 }
