# ==============================================================
# timing_model.tcl  Liberty timing model of one corner
# ==============================================================
# MODEL_CORNER=SS MODEL_LIB=X.lib [MODEL_VIEWS=dir] openroad -exit flow/timing_model.tcl

set design    didgeridoo_ru
set platform  $::env(FLOW_HOME)/platforms/asap7
set macros    {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}
set corner    $::env(MODEL_CORNER)
set spef      build/signoff/full/parasitics/$corner.spef
set views     [expr {[info exists ::env(MODEL_VIEWS)] ? $::env(MODEL_VIEWS) : "build/views/model/lib"}]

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
read_db build/final/$design.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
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

# ==============================================================
# Port drivers
# ==============================================================

# The budgets' driver stays on every input, so that each port is entered
# with the slew that the chip gives it, and its delay is taken out of every
# arc, since the chip counts its own driver of the pin. Without a driver
# the zero slew at clk makes every arc about 6 ps fast. The delay taken
# out is the one that the chip's timer gives the driver into the model
# pin's lumped load, found in an OpenSTA session of its own, so the wire
# of each port's net stays in the model (5 to 8 ps on tck and tap_tdi
# at SS).
set inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend inputs [$bterm getName] }
}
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]"
foreach index [lsearch -all $inputs *] {
    puts $netlist "  BUFx4_ASAP7_75t_R u$index (.A(p$index), .Y());"
    puts $script "set_load -subtract_pin_load [port_load [lindex $inputs $index]] \[get_nets p$index\]"
}
puts $netlist "endmodule"
puts $script "report_checks -unconstrained > /dev/null"
foreach index [lsearch -all $inputs *] {
    puts $script "puts \"$index \[get_property \[get_pins u$index/A\] arrival_max_rise\] \[get_property \[get_pins u$index/A\] arrival_max_fall\]\""
}
close $netlist
close $script
foreach line [split [exec sta -no_init -no_splash -exit $driver_dir/drivers.tcl] \n] {
    if {[regexp {^(\d+) ([0-9.]+) ([0-9.]+)$} $line -> index rise fall]} {
        set driver([lindex $inputs $index],rise) $rise
        set driver([lindex $inputs $index],fall) $fall
    }
}
foreach port $inputs {
    if {![info exists driver($port,rise)]} { error "no driver delay found for $port" }
}
foreach {port name} $clock_ports {
    foreach source {rise fall} { set entry($name,$source) $driver($port,$source) }
    puts [format "Driver %-5s rise %5.1f fall %5.1f ps" $port $entry($name,rise) $entry($name,fall)]
}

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
set unrelated 0
set arcs_of   {}
set bounded   {}
foreach {bus bits} $buses {
    foreach bit $bits {
        if {$direction($bit) ne "input" || [dict exists $clock_ports $bit]} continue
        foreach rf {rise fall} {
            foreach side {max min} {
                foreach end [find_timing_paths -${rf}_from [get_ports $bit] -path_delay $side \
                                 -group_path_count 1000000 -endpoint_path_count 1] {
                    set start [expr {[get_property [lindex [get_property $end points] 0] arrival] + $driver($bit,$rf)}]
                    set data  [expr {[ps [$end data_arrival_time]] - $start}]
                    if {[$end is_path_delay]} {
                        set name [expr {[$end target_clk] eq "NULL" ? "clk" : [get_name [$end target_clk]]}]
                        dict lappend bounded $bit [list $name $side $rf [expr {$data + [ps [$end margin]]}]]
                        continue
                    }
                    if {[$end target_clk] eq "NULL"} { incr unrelated; continue }
                    set edge  [$end target_clk_edge]
                    set source [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
                    set clock [expr {[ps [$end target_clk_delay]] - $entry([get_name [$edge clock]],$source)}]
                    set value [expr {$side eq "max" ? $data - $clock + [ps [$end margin]]
                                                    : $clock - $data + [ps [$end margin]]}]
                    set key   [list $bit [get_name [$edge clock]] [$edge transition] $side $rf]
                    if {![info exists check($key)]} { dict lappend arcs_of $bit [lrange $key 1 3] }
                    if {![info exists check($key)] || $value > $check($key)} { set check($key) $value }
                }
            }
        }
    }
}

# A port that the block bounds by a path exception without the clock tree
# (the resets and the scan inputs) gets the delay to its farthest pin with
# that pin's check, so the chip reproduces the bound with the same
# exception. A pin without a clock, such as a reset gate, is related to
# the core clock.
dict for {bit bounds} $bounded {
    foreach bound $bounds {
        lassign $bound name side rf value
        set key [list $bit $name ^ $side $rf]
        if {![info exists check($key)]} { dict lappend arcs_of $bit [lrange $key 1 3] }
        if {![info exists check($key)] || $value > $check($key)} { set check($key) $value }
    }
}

# ==============================================================
# Clock to output
# ==============================================================

# The chip times hold at the outputs from the earliest path, so each
# output gets one arc of the latest and one of the earliest times, at the
# 10 fF of the budgets. OpenSTA keeps only one of two arcs with the same
# pins and type, so the two carry opposite conditions on the clock pin,
# which is never constant and leaves both active.
if {[llength [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained]]} {
    error "a path runs from an input to an output, which the model does not hold"
}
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
                    set key    [list $bit $name $mark $side $rf]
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

# ==============================================================
# Clock insertion
# ==============================================================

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
            puts $out "$indent    capacitance : [format %.4f [port_load $bit]];"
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

        # Setup and hold against each clock edge
        set keys [expr {[dict exists $arcs_of $bit] ? [lsort -unique [dict get $arcs_of $bit]] : {}}]
        foreach key $keys {
            if {$direction($bit) ne "input"} continue
            lassign $key name mark side
            set type [expr {$side eq "max" ? "setup" : "hold"}]_[expr {$mark eq "^" ? "rising" : "falling"}]
            puts $out "$indent    timing () {\n$indent      related_pin : \"[lindex [dict keys [dict filter $clock_ports value $name]] 0]\";\n$indent      timing_type : $type;"
            foreach rf {rise fall} {
                if {![info exists check([list $bit {*}$key $rf])]} continue
                puts $out "$indent      ${rf}_constraint (scalar) { values ([values $check([list $bit {*}$key $rf])]); }"
                incr arcs
            }
            puts $out "$indent    }"
        }

        # Latest and earliest clock to output
        foreach key $keys {
            if {$direction($bit) ne "output"} continue
            lassign $key name mark side
            set related [lindex [dict keys [dict filter $clock_ports value $name]] 0]
            puts $out "$indent    timing () {\n$indent      related_pin : \"$related\";"
            puts $out "$indent      timing_type : [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}];"
            puts $out "$indent      when : \"[expr {$side eq "max" ? "" : "!"}]$related\";"
            foreach rf {rise fall} {
                if {![info exists launch([list $bit {*}$key $rf])]} continue
                puts $out "$indent      cell_$rf (scalar) { values ([values $launch([list $bit {*}$key $rf])]); }"
                puts $out "$indent      ${rf}_transition (scalar) { values ([values $slew([list $bit {*}$key $rf])]); }"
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
