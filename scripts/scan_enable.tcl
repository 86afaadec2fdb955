# ==============================================================
# scan_enable.tcl  scan_en against its capture and shift windows
# ==============================================================
# CHECK_CORNER=SS|FF [CHECK_DESIGN=X.odb] [CHECK_SPEF=X.spef] [CHECK_FAULT=case.tcl] openroad -exit scripts/scan_enable.tcl

set failed 0

proc result {item ok message} {
    global failed
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    if {!$ok} { incr failed }
}

proc give_up {message} {
    puts [format "FAIL %-12s %s" run $message]
    exit 1
}

proc ps {seconds} { return [expr {$seconds * 1e12}] }

# ==============================================================
# Settings
# ==============================================================

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$corner ni {SS FF}} { give_up "CHECK_CORNER must be SS or FF, not '$corner'" }
set design_db [expr {[info exists ::env(CHECK_DESIGN)] && $::env(CHECK_DESIGN) ne "" ?
                     $::env(CHECK_DESIGN) : "build/final/didgeridoo_ru.odb"}]
set spef      [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" ?
                     $::env(CHECK_SPEF) : "build/signoff/full/parasitics/$corner.spef"}]

# ru_occ: the synchronizer's first stage takes scan_en low on edge 1, the
# second on edge 2, step counts 1 and 2 on edges 3 and 4, window is set on
# edge 5 and the gate latches it while clk is low, so the first pulse is
# edge 6, five clk periods after the sampling edge.
set pulse_periods 5
set occ_sync      u_occ.u_control_sync.first_stage*
set select_pins   {u_clkmux.u_mux/B2 u_clkmux.u_mux/A2}
set gated_input   u_clkmux.u_mux/A1
set tck_input     u_clkmux.u_mux/B1

# ==============================================================
# Design, one corner
# ==============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
    read_liberty build/lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAMs have one typical view for every corner.
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

if {![file exists $design_db]} { give_up "no database $design_db" }
if {![file exists $spef]}      { give_up "no parasitics $spef" }
read_db $design_db
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}
read_spef $spef

# ==============================================================
# Test mode with scan_en free
# ==============================================================

# As in shift and capture, but scan_en gets no case analysis and no port
# budget, so that both clocks reach the core tree through the multiplexer.
set_case_analysis 1 [get_ports test_mode]
set core_clock clk
set apb_clock  tck
set test_pins  free
set ::env(SIGNOFF_CORNER) $corner
read_sdc constraints/common.sdc
set_propagated_clock [all_clocks]

set clk_period [ps [[sta::find_clock clk] period]]
set tck        [sta::find_clock tck]
set tck_period [ps [$tck period]]
set tck_rise   [ps [$tck time rise]]
set tck_fall   [ps [$tck time fall]]
# scan_en changes at the tck fall. It is launched from the rise before
# it, by the delay between the two, so that the arrival times count from
# that rise and the check falls on the next one.
set tck_delay  [expr {fmod($tck_fall - $tck_rise + $tck_period, $tck_period)}]
set tck_launch [expr {$tck_rise + $tck_delay}]
set tck_low    [expr {$tck_period - $tck_delay}]
puts [format "INFO %-12s %s, clk %.0f ps, tck %.0f ps rising at %.0f and falling at %.0f ps, low %.0f ps" \
    session $corner $clk_period $tck_period $tck_rise $tck_fall $tck_low]

# ==============================================================
# Helpers
# ==============================================================

# Latest (max) or earliest (min) arrival at a pin, in ps, over the
# transitions given, of the clock's own edges or of data launched by it
proc arrival {name transitions side clock kind} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { give_up "no pin $name" }
    set found {}
    foreach transition $transitions {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] (\(clock prop\))?} [$path tag] -> launch is_clock]} continue
            if {$launch ne $clock || ($is_clock ne "") != ($kind eq "clock")} continue
            lappend found [ps [$path arrival]]
        }
        $paths finish
    }
    if {![llength $found]} { give_up "no $kind arrival of $clock at $name ($side)" }
    return [tcl::mathfunc::$side {*}$found]
}

# {pin slack arrival setup} of every setup check that a scan_en edge
# reaches, captured by the clock at its next edge
proc checks_from_scan_en {edge clock} {
    set found {}
    foreach end [find_timing_paths -${edge}_from [get_ports scan_en] -to [get_clocks $clock] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        lappend found [list [get_full_name [$end pin]] [ps [$end slack]] [ps [$end data_arrival_time]] \
                           [ps [$end margin]]]
    }
    if {![llength $found]} { give_up "no check reached by the scan_en $edge at $clock" }
    return $found
}

# Worst of {pin margin arrival setup} by margin
proc worst {rows} { return [lindex [lsort -real -index 1 $rows] 0] }

# ==============================================================
# Fall to the first capture pulse
# ==============================================================

# The fall is launched at 0 against clk, on its own, so each pin's
# arrival belongs to that edge.
set_input_delay 0 -clock clk -fall [get_ports scan_en]
set fall_clk [checks_from_scan_en fall clk]

# The synchronizer can take the fall on a clk edge at the port as early
# as its earliest arrival at D less the latest clock at CK, and surely
# takes it on an edge later than its latest arrival with setup less the
# earliest clock.
set sync_row {}
foreach row $fall_clk {
    if {[string match $occ_sync [lindex $row 0]]} { set sync_row $row }
}
if {$sync_row eq ""} { give_up "scan_en reaches no synchronizer stage $occ_sync" }
set sync_d     [lindex $sync_row 0]
set sync_ck    [regsub {/D$} $sync_d /CLK]
set sample_min [expr {[arrival $sync_d {rise fall} min clk data] - [arrival $sync_ck rise max clk clock]}]
set sample_max [expr {[arrival $sync_d {rise fall} max clk data] + [lindex $sync_row 3] \
                      - [arrival $sync_ck rise min clk clock]}]
set first_pulse [expr {$pulse_periods * $clk_period + $sample_min}]
puts [format "INFO %-12s %s takes the fall on the first clk edge later than %.1f ps after it at the ports,\
surely on one later than %.1f ps; the first pulse leaves the clk port %d periods after that edge,\
at the earliest %.1f ps after the fall" \
    synchronizer [regsub {/D$} $sync_d ""] $sample_min $sample_max $pulse_periods $first_pulse]

# A row's slack counts to the clk edge one period after the launch.
# Moving the capture to the first pulse adds the difference, and the
# rest (clock at the pin, setup, the 35 ps uncertainty) is the SDC's.
set pulse_rows {}
foreach row $fall_clk {
    lassign $row pin slack arrival setup
    if {$pin eq $sync_d} continue
    lappend pulse_rows [list $pin [expr {$slack + $first_pulse - $clk_period}] $arrival $setup]
}
foreach row $fall_clk { set core_pin([lindex $row 0]) 1 }

# Select at the fall, against the data launched at 0
set fall_select_min [tcl::mathfunc::min {*}[lmap pin $select_pins {arrival $pin {rise fall} min clk data}]]
set fall_select_max {}
foreach pin $select_pins {
    lappend fall_select_max [list $pin [arrival $pin {rise fall} max clk data]]
}
set gated_min [arrival $gated_input rise min clk clock]

# ==============================================================
# Fall to the next tck rise, APB tree
# ==============================================================

unset_input_delay -clock clk -fall [get_ports scan_en]
set_input_delay $tck_delay -clock tck -fall [get_ports scan_en]
set apb_rows {}
foreach row [checks_from_scan_en fall tck] {
    lassign $row pin slack arrival setup
    if {[info exists core_pin($pin)]} continue
    lappend apb_rows [list $pin $slack [expr {$arrival - $tck_launch}] $setup]
}

# ==============================================================
# Rise to the first shift tck edge
# ==============================================================

unset_input_delay -clock tck -fall [get_ports scan_en]
set_input_delay $tck_delay -clock tck -rise [get_ports scan_en]
set shift_rows {}
foreach row [checks_from_scan_en rise tck] {
    lassign $row pin slack arrival setup
    lappend shift_rows [list $pin $slack [expr {$arrival - $tck_launch}] $setup]
}
set rise_select_min [expr {[tcl::mathfunc::min {*}[lmap pin $select_pins {arrival $pin {rise fall} min tck data}]] \
                           - $tck_launch}]
set rise_select_max {}
foreach pin $select_pins {
    lappend rise_select_max [list $pin [expr {[arrival $pin {rise fall} max tck data] - $tck_launch}]]
}

# The APB multiplexer selects on test_mode alone.
puts [format "INFO %-12s u_pclk_mux.u_mux/B2 is %s under test_mode 1" apb_select \
    [sta::pin_sim_logic_value [get_pins u_pclk_mux.u_mux/B2]]]

# tck at the multiplexer, against its own edges
set tck_rise_min [expr {[arrival $tck_input rise min tck clock] - $tck_rise}]
set tck_fall_max [expr {[arrival $tck_input fall max tck clock] - $tck_fall}]

# ==============================================================
# Verdicts
# ==============================================================

proc window {item rows what} {
    global corner
    if {![llength $rows]} {
        result $item 0 "$corner no pin $what"
        return
    }
    lassign [worst $rows] pin margin arrival setup
    set bad 0
    foreach row $rows { if {[lindex $row 1] < 0} { incr bad } }
    set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    result $item [expr {$bad == 0}] [format "%s %d pins, %d short; worst margin %.1f ps at %s of %s (arrival %.1f, setup %.1f) %s" \
        $corner [llength $rows] $bad $margin $pin $master $arrival $setup $what]
}

window fall_pulse $pulse_rows "to the first pulse"
window fall_tck   $apb_rows   "to the next tck rise"
window rise_shift $shift_rows "to the first shift tck rise"

# The select has to settle while tck is low at the multiplexer, and at
# the fall also before the first pulse reaches it. These margins are bare
# arrivals, without the SDC's uncertainty, since no register checks them.
proc select_window {item min_arrival max_rows limits} {
    global corner tck_fall_max
    set late [lindex [lsort -real -decreasing -index 1 $max_rows] 0]
    lassign $late late_pin late_arrival
    set text [format "%s earliest %.1f ps after tck falls at the port, tck falls at B1 %.1f: margin %.1f;" \
        $corner $min_arrival $tck_fall_max [expr {$min_arrival - $tck_fall_max}]]
    set ok [expr {$min_arrival >= $tck_fall_max}]
    foreach {label limit} $limits {
        append text [format " latest %.1f at %s, %s %.1f: margin %.1f;" $late_arrival $late_pin $label $limit \
            [expr {$limit - $late_arrival}]]
        if {$late_arrival > $limit} { set ok 0 }
    }
    result $item $ok [string trimright $text ";"]
}

select_window select_fall $fall_select_min $fall_select_max \
    [list "tck rises at B1" [expr {$tck_low + $tck_rise_min}] "first pulse at A1" [expr {$first_pulse + $gated_min}]]
select_window select_rise $rise_select_min $rise_select_max \
    [list "tck rises at B1" [expr {$tck_low + $tck_rise_min}]]

# ==============================================================
# Every scan enable pin timed
# ==============================================================

set enables {}
foreach cell [get_cells -filter "ref_name =~ SDFH* || ref_name =~ ICG*"] {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {![llength $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    lappend enables [get_full_name $pin]
}
set timed {}
foreach row [concat $pulse_rows $apb_rows] { dict incr timed [lindex $row 0] }
foreach row $shift_rows { dict incr timed [lindex $row 0] }
set missing {}
foreach pin $enables {
    if {![dict exists $timed $pin] || [dict get $timed $pin] != 2} { lappend missing $pin }
}
result coverage [expr {[llength $enables] > 0 && ![llength $missing]}] [format "%s %d SE pins of scan flops and clock gates, %d not timed at both edges%s" \
    $corner [llength $enables] [llength $missing] [expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]]

if {$failed} {
    puts "$failed item(s) failed"
    exit 1
}
puts "All items passed"
