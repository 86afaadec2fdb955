# ==============================================================
# common.sdc  Clocks, ports and crossings of every mode
# ==============================================================
# Sourced by each mode file after it has set its case analysis, core_clock
# (clk or tck), apb_clock (pclk or tck) and test_pins (held or free).

# ==============================================================
# Clocks
# ==============================================================

create_clock -name clk  -period 1176  [get_ports clk]
# tck has the tester's waveform, defined once for the SDCs and the STIL.
source [file join [file dirname [info script]] tck.sdc]
create_clock -name tck  -period $tck_period -waveform [list $tck_rise $tck_fall] [get_ports tck]
if {$apb_clock eq "pclk"} {
    create_clock -name pclk -period 10000 [get_ports pclk]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================
# Derates
# ==============================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only. At SS and FF their delays and their
# setup and hold times are scaled as the kit's standard cells on the macro
# paths scale from TT, and carry 10% on top. A scaling that would ease a
# check is not taken, so no factor is milder than the typical view with
# 10%. The timer scales a setup time by the late check factor and a hold
# time by the early one. A session without a sign-off corner (the flow's,
# with both corners loaded) takes the harder factor of the two.
set macro_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "both"}]
#                      late    early   setup   hold
set macro_derates [dict create \
    SS   {1.626   0.900   1.940   1.502} \
    TT   {1.100   0.900   1.100   1.100} \
    FF   {1.100   0.623   1.100   2.440} \
    both {1.626   0.623   1.940   2.440}]
if {![dict exists $macro_derates $macro_corner]} {
    error "common.sdc: no macro derates for corner $macro_corner"
}
lassign [dict get $macro_derates $macro_corner] macro_late macro_early macro_setup macro_hold
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    set_timing_derate -early $macro_early -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  $macro_late  -cell_delay [get_lib_cells */$macro]
    set_timing_derate -early $macro_hold  -cell_check [get_lib_cells */$macro]
    set_timing_derate -late  $macro_setup -cell_check [get_lib_cells */$macro]
}

# ==============================================================
# Port drive and load
# ==============================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ==============================================================
# Core interface
# ==============================================================

set core_inputs   [get_ports {cmp_valid cmp_data[*] err_valid[*] rld_ready}]
set core_outputs  [get_ports {cmp_credit cmp_error[*] rld_valid rld_data[*] rld_line[*]
                              rld_poison[*] rld_last refetch_valid refetch_thread refetch_fail}]
set core          [at_mean_arrival $core_clock]

if {$core_clock eq "clk"} {
    set_input_delay  {*}$core -max 590  [get_ports {cmp_valid cmp_data[*]}]
    set_input_delay  {*}$core -max 650  [get_ports {err_valid[*] rld_ready}]
    set_output_delay {*}$core -max 530  [get_ports {cmp_credit cmp_error[*]}]
    set_output_delay {*}$core -max 530  [get_ports {rld_valid rld_data[*] rld_line[*] rld_poison[*] rld_last}]
    set_output_delay {*}$core -max 470  [get_ports {refetch_valid refetch_thread refetch_fail}]
} else {
    set_input_delay  {*}$core -max 8000 $core_inputs
    set_output_delay {*}$core -max 8000 $core_outputs
}
set_input_delay  {*}$core -min 0 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs

# ==============================================================
# APB interface
# ==============================================================

set apb_inputs    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs   [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set apb           [at_mean_arrival $apb_clock]
set apb_budget    [expr {$apb_clock eq "pclk" ? 4000 : 8000}]

set_input_delay  {*}$apb -max $apb_budget $apb_inputs
set_input_delay  {*}$apb -min 0           $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0           $apb_outputs

# ==============================================================
# TAP, scan and test pins
# ==============================================================

set test_inputs   [get_ports {tap_tms tap_tdi}]
set test_outputs  [get_ports tap_tdo]
if {$test_pins eq "held"} {
    set test_inputs  [get_ports {tap_tms tap_tdi scan_in[*] scan_en test_mode}]
    set test_outputs [get_ports {tap_tdo scan_out[*]}]
}
set test          [at_mean_arrival tck]

set_input_delay  {*}$test -max 8000 $test_inputs
set_input_delay  {*}$test -min 0    $test_inputs
set_output_delay {*}$test -max 8000 $test_outputs
set_output_delay {*}$test -min 0    $test_outputs

# ==============================================================
# Resets
# ==============================================================

# The reset pins are asynchronous. Assertion reaches the reset synchronizers'
# clear pins, the port gating behind them and, in test mode, the registers
# through the bypass, within one period of the pin's own domain. Release is
# retimed by the synchronizers (or held by the tester), so hold is not checked.
set_max_delay 1176  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_max_delay 20000 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports {rst_n presetn tap_trst_n}]

# ==============================================================
# Crossings
# ==============================================================

# tck is asynchronous to clk. Each crossing ends on a ru_sync first stage or is
# data held stable under a synchronized qualifier, so it is bounded by one core
# period in place of the 8 ps edge relation that a synchronous check would find.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold across tck and clk is covered by the same synchronizers.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

if {$apb_clock eq "pclk"} {
    # pclk is asynchronous to clk, with the same synchronizers and qualified
    # data as above, so it gets the same one core period bound.
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    # Hold across pclk and clk is covered by the synchronizers.
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
