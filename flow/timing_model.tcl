# ==============================================================
# timing_model.tcl  Liberty timing model of one corner
# ==============================================================
# MODEL_CORNER=SS MODEL_LIB=X.lib [MODEL_BUILD=build] [MODEL_VIEWS=dir] openroad -exit flow/timing_model.tcl

set design    didgeridoo_ru
set platform  $::env(FLOW_HOME)/platforms/asap7
set macros    {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}
set corner    $::env(MODEL_CORNER)
set build     [expr {[info exists ::env(MODEL_BUILD)] ? $::env(MODEL_BUILD) : "build"}]
set spef      $build/signoff/full/parasitics/$corner.spef
set views     [expr {[info exists ::env(MODEL_VIEWS)] ? $::env(MODEL_VIEWS) : "$build/views/model/lib"}]

# Table indices
set loads     {1 2 5 10 20 40 80}
set steps     7
set strong    BUFx16f_ASAP7_75t_R
set budget    BUFx4_ASAP7_75t_R
set weak      BUFx2_ASAP7_75t_R

# ==============================================================
# Libraries and parasitics of this corner alone
# ==============================================================

# Each corner is written in a session of its own, with that corner's
# views and parasitics alone, so that no arc takes another corner's times.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
    read_liberty $views/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# The SDC reads the mean clock arrival when it is sourced, so the
# parasitics come first, and again after it for the loads that it sets.
read_db $build/final/$design.odb
read_spef $spef
set ::clock_tree_built 1

# The data inputs are timed from an ideal ramp at each transition of the
# tables, so the budgets' driving cell is kept on the clock ports alone.
# OpenSTA has no command that takes a driving cell off a port again.
rename set_driving_cell budget_driving_cell
proc set_driving_cell {args} {
    set names [lmap pin [concat {*}[lmap clock [all_clocks] { $clock sources }]] { get_full_name $pin }]
    set ports [lmap port [lindex $args end] { expr {[get_full_name $port] in $names ? $port : [continue]} }]
    budget_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::env(SIGNOFF_CORNER) $corner
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename budget_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $spef

# As sign-off times the block
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::worst_slack_cmd max

# ==============================================================
# Ports
# ==============================================================

proc ps {seconds} { expr {1e12 * $seconds} }

set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] { dict set clock_ports [get_full_name $pin] [get_name $clock] }
}

# Total load of a port's net, pins and wire, in fF
proc port_load {name} {
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} { error "no load for $name" }
    return [expr {$high eq "" ? $low : $high}]
}

set inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend inputs [$bterm getName] }
}
set data_inputs [lmap port $inputs { expr {[dict exists $clock_ports $port] ? [continue] : $port} }]
foreach port $inputs { set load($port) [port_load $port] }

# ==============================================================
# Port drivers
# ==============================================================

# Each port is driven by the chip's buffers into the model pin's lumped
# load, timed in an OpenSTA session of its own as the chip's timer
# times them. The budgets' BUFx4 on the clock ports gives the clock pin
# transition, and its delay is taken out of every arc, since the chip
# counts its own driver of the pin. Without it the zero slew at clk makes
# every arc about 6 ps fast. The wire of each port's net stays in the
# model (5 to 8 ps on tck at SS). The strongest and the weakest buffer
# on the data ports bound the transitions of the tables.
set driver_dir [file dirname $::env(MODEL_LIB)]/model/$corner/drivers
file mkdir $driver_dir
set netlist [open $driver_dir/drivers.v w]
set script  [open $driver_dir/drivers.tcl w]
puts $netlist "module drivers ([join [lmap index [lsearch -all $inputs *] { format "input p%d" $index }] {, }]);"
puts $script "read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_verilog $driver_dir/drivers.v
link_design drivers
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual \[all_inputs\]
proc slew {pin rf} { sta::time_sta_ui \[\[lindex \[\[get_pins \$pin\] vertices\] 0\] slew \$rf max\] }"
foreach index [lsearch -all $inputs *] {
    puts $netlist "  BUFx4_ASAP7_75t_R u$index (.A(p$index), .Y());"
    puts $script "set_load -subtract_pin_load $load([lindex $inputs $index]) \[get_nets p$index\]"
}
puts $netlist "endmodule"
puts $script "foreach cell {$strong $budget $weak} {
    set_driving_cell -lib_cell \$cell -pin Y \[all_inputs\]
    report_checks -unconstrained > /dev/null"
foreach index [lsearch -all $inputs *] {
    puts $script "    puts \"\$cell $index \[get_property \[get_pins u$index/A\] arrival_max_rise\] \[get_property \[get_pins u$index/A\] arrival_max_fall\] \[slew u$index/A rise\] \[slew u$index/A fall\]\""
}
puts $script "}"
close $netlist
close $script
foreach line [split [exec sta -no_init -no_splash -exit $driver_dir/drivers.tcl] \n] {
    if {[regexp {^(\S+) (\d+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> cell index rise fall slew_rise slew_fall]} {
        set driver($cell,[lindex $inputs $index]) [list $rise $fall $slew_rise $slew_fall]
    }
}
foreach cell [list $strong $budget $weak] {
    foreach port $inputs {
        if {![info exists driver($cell,$port)]} { error "no $cell delay found for $port" }
    }
}
foreach {port name} $clock_ports {
    lassign $driver($budget,$port) entry($name,rise) entry($name,fall) rise fall
    set related($name) [expr {max($rise, $fall)}]
    puts [format "Driver %-5s rise %5.1f fall %5.1f ps, transition %5.1f ps" $port $entry($name,rise) $entry($name,fall) $related($name)]
}

# Transitions from the strong buffer at the lightest data port to the
# weak one at the heaviest, in equal ratios
set fastest [tcl::mathfunc::min {*}[lmap port $data_inputs { tcl::mathfunc::min {*}[lrange $driver($strong,$port) 2 3] }]]
set slowest [tcl::mathfunc::max {*}[lmap port $data_inputs { tcl::mathfunc::max {*}[lrange $driver($weak,$port) 2 3] }]]
set fastest [expr {floor(10 * $fastest) / 10}]
set slowest [expr {ceil(10 * $slowest) / 10}]
set transitions [lmap step [lsearch -all [lrepeat $steps 0] *] {
    expr {round(10 * $fastest * pow($slowest / $fastest, double($step) / ($steps - 1))) / 10.0}
}]
puts "Transitions $transitions ps"
puts "Loads       $loads fF"

# Each bit with its direction, grouped by bus
set buses {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bus  $name
    regexp {^(.*)\[\d+\]$} $name -> bus
    dict lappend buses $bus $name
    set direction($name) [string tolower [$bterm getIoType]]
}

# ==============================================================
# Checks from inputs
# ==============================================================

# The margins are taken from each endpoint with the timing of the session,
# derates included. The timer's own write_timing_model sets the derates
# aside and writes no early clock-to-output, and its model of this block
# reads up to 43 ps optimistic in setup and 215 ps in hold at SS.
#   setup  data - capture clock + setup time
#   hold   capture clock - data + hold time
# The data delay runs between the path's own first and last points, since
# the arrival that a path delay end reports leaves out the tck edge time.
proc record {end side rf step} {
    global check arcs_of bounded unrelated entry driver budget
    set points [get_property $end points]
    set bit    [get_full_name [get_property $end startpoint]]
    set data   [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$step eq "driven"} { set data [expr {$data - [lindex $driver($budget,$bit) [expr {$rf eq "rise" ? 0 : 1}]]}] }
    if {[$end is_path_delay]} {
        set name [expr {[$end target_clk] eq "NULL" ? "clk" : [get_name [$end target_clk]]}]
        dict lappend bounded $bit [list $name $side $rf [expr {$data + [ps [$end margin]]}]]
        return
    }
    if {[$end target_clk] eq "NULL"} { incr unrelated [expr {$step == 0}]; return }
    set edge   [$end target_clk_edge]
    set source [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
    set clock  [expr {[ps [$end target_clk_delay]] - $entry([get_name [$edge clock]],$source)}]
    set value  [expr {$side eq "max" ? $data - $clock + [ps [$end margin]]
                                     : $clock - $data + [ps [$end margin]]}]
    set key    [list $bit [get_name [$edge clock]] [$edge transition] $side $rf $step]
    if {![info exists check($key)]} { dict lappend arcs_of $bit [lrange $key 1 3] }
    if {![info exists check($key)] || $value > $check($key)} { set check($key) $value }
}

# The paths from all data ports are listed in one search, a limited
# number to each endpoint, because a search from each port alone costs a
# quarter of a second. A port that reaches an endpoint whose list is full
# is searched again on its own, since its worst path there can lie
# beyond the list (the APB read data behind the address decode).
set listed    1000
set unrelated 0
set arcs_of   {}
#   0 to 6   an ideal ramp of each table transition on every data port
#   ramp     the ramp that the budgets' BUFx4 gives each port's lumped load
#   driven   that BUFx4 on the port's own wire, less its lumped delay
set is_data   [dict create {*}[concat {*}[lmap port $data_inputs { list $port 1 }]]]
foreach step [concat [lsearch -all $transitions *] ramp driven] {
    set started [clock seconds]
    if {$step eq "ramp"} {
        foreach port $data_inputs {
            set_input_transition -rise [lindex $driver($budget,$port) 2] [get_ports $port]
            set_input_transition -fall [lindex $driver($budget,$port) 3] [get_ports $port]
        }
    } elseif {$step eq "driven"} {
        set_driving_cell -lib_cell $budget -pin Y [get_ports $data_inputs]
    } else {
        set_input_transition [lindex $transitions $step] [get_ports $data_inputs]
    }
    set bounded {}
    set searched 0
    foreach rf {rise fall} {
        foreach side {max min} {
            set ends  [find_timing_paths -${rf}_from [get_ports $data_inputs] -path_delay $side \
                           -group_path_count 100000000 -endpoint_path_count $listed]
            set count {}
            foreach end $ends { dict incr count [get_property $end endpoint] }
            set full  [dict keys [dict filter $count value $listed]]
            set again {}
            if {[llength $full]} {
                foreach pin [get_fanin -to $full -startpoints_only] {
                    if {[dict exists $is_data [get_full_name $pin]]} { dict set again [get_full_name $pin] 1 }
                }
            }
            foreach end $ends {
                if {![dict exists $again [get_full_name [get_property $end startpoint]]]} { record $end $side $rf $step }
            }
            foreach port [dict keys $again] {
                foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                                 -group_path_count 1000000 -endpoint_path_count 1] {
                    record $end $side $rf $step
                }
                incr searched
            }
        }
    }

    # A port that the block bounds by a path exception without the clock
    # tree (the resets and the scan inputs) gets the delay to its farthest
    # pin with that pin's check, so the chip reproduces the bound with the
    # same exception. A pin without a clock, such as a reset gate, is
    # related to the core clock.
    dict for {bit bounds} $bounded {
        foreach bound $bounds {
            lassign $bound name side rf value
            set key [list $bit $name ^ $side $rf $step]
            if {![info exists check($key)]} { dict lappend arcs_of $bit [lrange $key 1 3] }
            if {![info exists check($key)] || $value > $check($key)} { set check($key) $value }
        }
    }
    set label [expr {[string is integer $step] ? [format "transition %5.1f ps" [lindex $transitions $step]] : $step}]
    puts [format "Measured %-20s in %3d s, %d port searches of their own" $label [expr {[clock seconds] - $started}] $searched]
}

# The chip's timer drives the model pin's lumped load, where the block
# has the driver on the port's wire, and the two differ by up to 10 ps
# on the long nets of tap_tdi and scan_in. Each arc takes the difference
# between the driven and the ramp figure at the budgets' drive, so that
# the table meets the block there and keeps its slope over transition.
set corrected 0
foreach key [array names check {* driven}] {
    set ramp [lreplace $key end end ramp]
    if {![info exists check($ramp)]} { error "[lrange $key 0 end-1] is timed driven but not from its ramp" }
    set difference [expr {$check($key) - $check($ramp)}]
    for {set step 0} {$step < $steps} {incr step} {
        set row [lreplace $key end end $step]
        if {[info exists check($row)]} { set check($row) [expr {$check($row) + $difference}] }
    }
    if {abs($difference) > 0.5} { incr corrected }
}
puts "Driver correction: $corrected arcs moved by more than 0.5 ps"

# ==============================================================
# Clock to output
# ==============================================================

# The chip times hold at the outputs from the earliest path, so each
# output gets one arc of the latest and one of the earliest times.
# OpenSTA keeps only one of two arcs with the same pins and type, so the
# two carry opposite conditions on the clock pin, which is never constant
# and leaves both active.
if {[llength [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained]]} {
    error "a path runs from an input to an output, which the model does not hold"
}
# OpenSTA keeps the wire of a port's net as it was reduced with the old
# load, so the parasitics are read again after each change of load.
foreach step [lsearch -all $loads *] {
    set started [clock seconds]
    set_load [lindex $loads $step] [all_outputs]
    read_spef $spef
    sta::find_timing
    foreach {bus bits} $buses {
        foreach bit $bits {
            if {$direction($bit) ne "output"} continue
            set vertex [lindex [[sta::get_port_pin_error pin [get_ports $bit]] vertices] 0]
            foreach rf {rise fall} {
                foreach side {max min} {
                    set paths [$vertex path_iterator $rf $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark]} continue
                        set clock [sta::find_clock $name]
                        if {$clock eq "NULL"} continue
                        set source [expr {$mark eq "^" ? "rise" : "fall"}]
                        set time   [expr {[ps [expr {[$path arrival] - [$clock time $source]}]] - $entry($name,$source)}]
                        set key    [list $bit $name $mark $side $rf $step]
                        if {![info exists launch($key)]} { dict lappend arcs_of $bit [lrange $key 1 3] }
                        if {![info exists launch($key)] || ($side eq "max") == ($time > $launch($key))} {
                            set launch($key) $time
                            set slew($key)   [ps [$vertex slew $rf $side]]
                        }
                    }
                    $paths finish
                }
            }
        }
    }
    puts [format "Measured load %5.1f fF in %3d s" [lindex $loads $step] [expr {[clock seconds] - $started}]]
}

# ==============================================================
# Clock insertion
# ==============================================================

sta::find_timing
set sinks [concat [all_registers -clock_pins] \
               [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input && name =~ *clk"]]
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key name scene source
            set time [expr {[ps $time] - $entry($name,$source)}]
            set key  [list $name $source $side]
            if {![info exists insertion($key)] || ($side eq "max") == ($time > $insertion($key))} {
                set insertion($key) $time
            }
        }
    }
}

# ==============================================================
# Liberty
# ==============================================================

proc values {numbers} { return "\"[join [lmap number $numbers { format %.4f $number }] {, }]\"" }

# Each of the figures of KEY at every step, or none when a step lacks it
proc series {table key count} {
    upvar $table figures
    set found {}
    for {set step 0} {$step < $count} {incr step} {
        if {![info exists figures([list {*}$key $step])]} { return {} }
        lappend found $figures([list {*}$key $step])
    }
    return $found
}

set nominal [dict get {SS {0.63 100} TT {0.70 25} FF {0.77 0}} $corner]
set die     [[ord::get_db_block] getDieArea]
set micron  [[ord::get_db_block] getDbUnitsPerMicron]
set area    [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
set lib     ${design}_[string tolower $corner]
set out     [open $::env(MODEL_LIB).new w]

puts $out "/* $lib  Generated by flow/timing_model.tcl from the final database, [file tail $spef] and constraints/func.sdc */"
puts $out "library ($lib) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  capacitive_load_unit (1,ff);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1;
  nom_voltage : [lindex $nominal 0];
  nom_temperature : [lindex $nominal 1];"

# The clock pin transition is the budgets' BUFx4 into the pin, the one
# at which the tree was timed, so it is the single index on that side.
foreach name [lsort -unique [dict values $clock_ports]] {
    puts $out "  lu_table_template (constraint_$name) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ([values $transitions]);
    index_2 ([values $related($name)]);
  }
  lu_table_template (delay_$name) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ([values $related($name)]);
    index_2 ([values $loads]);
  }"
}
foreach {bus bits} $buses {
    if {$bus eq [lindex $bits 0]} continue
    set indices [lmap bit $bits { regsub {.*\[(\d+)\]$} $bit {\1} }]
    set high [tcl::mathfunc::max {*}$indices]
    set low  [tcl::mathfunc::min {*}$indices]
    puts $out "  type ($bus) {
    base_type : array;
    data_type : bit;
    bit_width : [expr {$high - $low + 1}];
    bit_from : $high;
    bit_to : $low;
    downto : true;
  }"
}
puts $out "  cell ($design) {
    area : [format %.2f $area];
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;"

set arcs 0
foreach {bus bits} $buses {
    set indent "    "
    if {$bus ne [lindex $bits 0]} {
        puts $out "    bus ($bus) \{\n      bus_type : $bus;\n      direction : $direction([lindex $bits 0]);"
        set indent "      "
    }
    foreach bit [lsort -dictionary -decreasing $bits] {
        puts $out "$indent  pin (\"$bit\") {\n$indent    direction : $direction($bit);"
        if {$direction($bit) eq "input"} {
            puts $out "$indent    capacitance : [format %.4f $load($bit)];"
        }

        # Clock pin and its insertion
        if {[dict exists $clock_ports $bit]} {
            set name [dict get $clock_ports $bit]
            puts $out "$indent    clock : true;"
            foreach side {min max} {
                if {![info exists insertion([list $name rise $side])]} continue
                puts $out "$indent    timing () {\n$indent      timing_type : ${side}_clock_tree_path;\n$indent      timing_sense : positive_unate;"
                foreach source {rise fall} {
                    if {![info exists insertion([list $name $source $side])]} continue
                    puts $out "$indent      cell_$source (scalar) { values ([values $insertion([list $name $source $side])]); }"
                }
                puts $out "$indent    }"
            }
        }

        # Setup and hold against each clock edge, one row per transition
        set keys [expr {[dict exists $arcs_of $bit] ? [lsort -unique [dict get $arcs_of $bit]] : {}}]
        foreach key $keys {
            if {$direction($bit) ne "input"} continue
            lassign $key name mark side
            set type [expr {$side eq "max" ? "setup" : "hold"}]_[expr {$mark eq "^" ? "rising" : "falling"}]
            puts $out "$indent    timing () {\n$indent      related_pin : \"[lindex [dict keys [dict filter $clock_ports value $name]] 0]\";\n$indent      timing_type : $type;"
            foreach rf {rise fall} {
                set rows [series check [list $bit {*}$key $rf] $steps]
                if {![llength $rows]} {
                    if {[info exists check([list $bit {*}$key $rf 0])]} { error "$bit $key $rf is missing at some transitions" }
                    continue
                }
                puts $out "$indent      ${rf}_constraint (constraint_$name) { values ([join [lmap row $rows { values $row }] {, }]); }"
                incr arcs
            }
            puts $out "$indent    }"
        }

        # Latest and earliest clock to output, over the load
        foreach key $keys {
            if {$direction($bit) ne "output"} continue
            lassign $key name mark side
            set related_pin [lindex [dict keys [dict filter $clock_ports value $name]] 0]
            puts $out "$indent    timing () {\n$indent      related_pin : \"$related_pin\";"
            puts $out "$indent      timing_type : [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}];"
            puts $out "$indent      when : \"[expr {$side eq "max" ? "" : "!"}]$related_pin\";"
            foreach rf {rise fall} {
                set times [series launch [list $bit {*}$key $rf] [llength $loads]]
                if {![llength $times]} {
                    if {[info exists launch([list $bit {*}$key $rf 0])]} { error "$bit $key $rf is missing at some loads" }
                    continue
                }
                puts $out "$indent      cell_$rf (delay_$name) { values ([values $times]); }"
                puts $out "$indent      ${rf}_transition (delay_$name) { values ([values [series slew [list $bit {*}$key $rf] [llength $loads]]]); }"
                incr arcs
            }
            puts $out "$indent    }"
        }
        puts $out "$indent  }"
    }
    if {$bus ne [lindex $bits 0]} { puts $out "    \}" }
}
puts $out "  }\n}"
close $out
file rename -force $::env(MODEL_LIB).new $::env(MODEL_LIB)

puts "Model $lib: $arcs arcs, [dict size $buses] ports and buses; $unrelated input paths end on no clock and are left out"
foreach key [lsort [array names insertion]] {
    puts [format "Insertion %-5s %-4s %-3s %7.1f ps" {*}$key $insertion($key)]
}
