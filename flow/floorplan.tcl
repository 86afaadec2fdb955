# ==============================================================
# floorplan.tcl  Die, macros, pins, blockages and taps
# ==============================================================

source flow/setup.tcl
source flow/scan_rules.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_verilog build/synth/$design.v
link_design $design
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Core size
# ==============================================================

# Cells are counted after scan replacement, with every candidate at the
# area of its SDFH twin, since the swap follows this stage.
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach inst [scan_candidates $block] {
    set master [$inst getMaster]
    set twin   [[ord::get_db] findMaster [scan_twin [$master getName]]]
    set cell_area [expr {$cell_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
}

set utilization   0.56
set aspect        1.6
set core_area     [expr {($cell_area + $macro_area) / $utilization}]

# Width on the site grid, height on 8 rows (2.16 um), so that the north
# edge lies on the M4 pitch and macros flush with it have their pins on track.
set site_width    0.054
set height_step   2.16
set core_width    [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height   [expr {round($core_width / $aspect / $height_step) * $height_step}]
set margin        2.16

set core_x0  $margin
set core_y0  $margin
set core_x1  [expr {$core_x0 + $core_width}]
set core_y1  [expr {$core_y0 + $core_height}]

set floorplan_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $floorplan_utilization}]]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ==============================================================
# Macros
# ==============================================================

# Data macros on the north edge, banks 0 and 3 flush with the sides and
# banks 1 and 2 back to back. Pins (left edge in R0) face the channels.
set data_width    33.25
set data_height   46.8
set check_width   5.51
set check_height  11.2
set stage_width   8.36
set gap           14.0

set channel   [expr {($core_width - 4 * $data_width) / 2}]
set data_y    [expr {$core_height - $data_height}]
set check_y   [expr {$data_y - $gap - $check_height}]

set bank_x    [list 0.0 \
                    [expr {$data_width + $channel}] \
                    [expr {2 * $data_width + $channel}] \
                    [expr {$core_width - $data_width}]]
set bank_orient {MY R0 MY R0}

# Check macros lie below the pin edge of their data macro, pins the same way
set check_x   [list [expr {$data_width - $check_width}] \
                    [lindex $bank_x 1] \
                    [expr {[lindex $bank_x 2] + $data_width - $check_width}] \
                    [lindex $bank_x 3]]

# Bump columns of the array centred on the core lie at the centre +-25 and
# +-75 um. A staging macro stands under each column.
set bump_pitch  50.0
set bump_x      {}
for {set k -3} {$k <= 3} {incr k} {
    set x [expr {$core_width / 2 + 25.0 + $k * $bump_pitch}]
    if {$x > 0 && $x < $core_width} { lappend bump_x $x }
}
set stage_y   $gap

# Each macro is found by its master and the wrapper it sits in. Its lower
# edge is raised onto the M4 pitch (0.048 um), so its M4 pins sit on tracks.
proc place_at {inst x y orient} {
    global core_x0 core_y0
    set y [expr {ceil(round(($core_y0 + $y) / 0.048 * 1000) / 1000.0) * 0.048}]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {$core_x0 + $x}] $y]
    $inst setPlacementStatus FIRM
}

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_data\.} $name -> bank]} {
        place_at $inst [lindex $bank_x $bank] $data_y [lindex $bank_orient $bank]
    } elseif {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_check\.} $name -> bank]} {
        place_at $inst [lindex $check_x $bank] $check_y [lindex $bank_orient $bank]
    } elseif {[regexp {^u_stage\.u_sram_stage_(\d+)\.} $name -> stage]} {
        place_at $inst [expr {[lindex $bump_x $stage] - $stage_width / 2}] $stage_y R0
    } else {
        utl::error FLW 1 "no place planned for macro $name"
    }
    incr placed
}
if {$placed != 12} {
    utl::error FLW 4 "$placed macros placed, 12 planned"
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "%-44s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu) - $core_x0}] [expr {[$box yMin] / double($dbu) - $core_y0}]]
}

# ==============================================================
# Channel mouths
# ==============================================================

# The placer would fill the mouth of each channel with lane logic, where
# the 1,000 macro pin nets of the channel turn south. Soft blockages keep
# global placement out, and leave repair free to use the space.
set mouth_below  8.0
set mouth_above  4.0
foreach left {0 2} {
    set x0 [expr {$core_x0 + [lindex $bank_x $left] + $data_width}]
    set x1 [expr {$core_x0 + [lindex $bank_x [expr {$left + 1}]]}]
    create_blockage -soft -region [list $x0 [expr {$core_y0 + $data_y - $mouth_below}] \
                                        $x1 [expr {$core_y0 + $data_y + $mouth_above}]]
}

# ==============================================================
# Pins
# ==============================================================

# South edge on M5 at 8 tracks, west to east: the completion group ends at
# the middle of the edge and the reload group starts there. West edge on M4
# at 13 tracks, south to north, below bank 0.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

set completion_pins [concat clk rst_n [bus err_valid 2] cmp_valid [bus cmp_data 230] \
                            cmp_credit [bus cmp_error 2]]
set reload_pins     [concat rld_ready rld_valid rld_last [bus rld_poison 2] [bus rld_line 8] \
                            [bus rld_data 256] refetch_valid refetch_thread refetch_fail]
set west_pins       [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
                            [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr apb_irq \
                            tck tap_trst_n tap_tms tap_tdi tap_tdo \
                            test_mode scan_en [bus scan_in 16] [bus scan_out 16]]

set south_pitch  [expr {8 * 0.048}]
set west_pitch   [expr {13 * 0.048}]
set middle       [expr {$core_x0 + $core_width / 2}]
set west_span    [expr {([llength $west_pins] - 1) * $west_pitch}]

if {[llength $completion_pins] * $south_pitch > $core_width / 2 ||
    [llength $reload_pins] * $south_pitch > $core_width / 2 || $west_span > $data_y} {
    utl::error FLW 2 "pins do not fit their edges"
}

# Pins on their layer's tracks (offset 0.012, pitch 0.048)
proc on_track {value} { return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}] }

# The groups meet half a pitch either side of the middle, so that neither
# end pin falls on it whatever the core width.
set x [on_track [expr {$middle - ([llength $completion_pins] - 0.5) * $south_pitch}]]
foreach pin [concat $completion_pins $reload_pins] {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}
set y [on_track [expr {$core_y0 + 1.0}]]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    utl::error FLW 3 "ports without a pin: $unplaced"
}

# ==============================================================
# Rows and taps
# ==============================================================

# Rows stop 2 um short of each macro, which is its halo.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# Kept in the database for the floorplan check of later stages
odb::dbDoubleProperty_create $block floorplan_utilization $floorplan_utilization

file mkdir build/floorplan
write_db build/floorplan/$design.odb
