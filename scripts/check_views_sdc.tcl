# ==============================================================
# check_views_sdc.tcl  Written mode SDC read back in a fresh session
# ==============================================================
# CHECK_DESIGN=X.odb CHECK_SDC=X.sdc CHECK_CLOCKS=clocks.txt [CHECK_FAULT=case.tcl]
#   openroad -exit scripts/check_views_sdc.tcl

source flow/corners.tcl
set_thread_count 2

set failed 0

proc result {item ok message} {
    global failed
    puts [format "%-4s %-8s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    if {!$ok} { incr failed }
}

read_db $::env(CHECK_DESIGN)

# A bad case edits the text of the SDC before it is read
set file [open $::env(CHECK_SDC)]
set sdc_text [read $file]
close $file
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}
set copy [file tempfile copy_name .sdc]
puts -nonewline $copy $sdc_text
close $copy

# ==============================================================
# Objects
# ==============================================================

# Every warning of the reader counts, since an unmatched name in an SDC
# is only a warning and leaves its constraint out. One kind alone is
# taken: the reader warns of each derating factor over 2.0 (STA-0469)
# and applies it, and the SRAM hold checks at FF carry a factor of 2.44
# (block specification, section 11.3). Each such warning must answer a
# check derate of an SRAM macro in the text, one for one; a factor over
# 2.0 on anything else, or one warning more or less, fails.
set status [catch {tee -variable log -quiet [list read_sdc $copy_name]} message]
file delete $copy_name
set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $log]
set commands [llength [lsearch -all -regexp [split $sdc_text \n] {^\s*[a-z_]+\s}]]
set macro_masters {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}
set macro_derates 0
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*set_timing_derate((?:\s+-[a-z_]+)*)\s+([0-9.]+)\s*(.*)$} $line -> flags factor objects]} continue
    if {$factor <= 2.0 || [lsearch -exact $flags -cell_check] < 0} continue
    if {[regexp {^\[get_lib_cells \{(\w+)/(\w+)\}\]$} $objects -> library master]
        && $library eq $master && $master in $macro_masters} {
        incr macro_derates
    }
}
set large  [lsearch -all -inline -regexp $warnings {^\[WARNING STA-0469\] derating factor greater than 2\.0\.$}]
set others [lsearch -all -inline -not -regexp $warnings {^\[WARNING STA-0469\] derating factor greater than 2\.0\.$}]
if {$status} {
    result objects 0 "read_sdc stopped: $message"
} else {
    result objects [expr {$commands > 0 && ![llength $others] && [llength $large] == $macro_derates}] \
        [format "%d commands read, %d warnings%s; %d factor warnings for %d SRAM check derates over 2.0" \
            $commands [llength $others] [expr {[llength $others] ? ": [lrange $others 0 2]" : ""}] \
            [llength $large] $macro_derates]
}

# ==============================================================
# Clocks
# ==============================================================

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [list [get_name $clock] [get_property $clock period] \
        [lmap edge [$clock waveform] { format %.3f [expr {1e12 * $edge}] }] \
        [lsort [get_full_name [get_property $clock sources]]] [get_property $clock is_propagated]]
}
set clocks [lsort -index 0 $clocks]

set file [open $::env(CHECK_CLOCKS)]
set expected [lsort -index 0 [lsearch -all -inline -not [split [read $file] \n] {}]]
close $file

set differences {}
foreach clock [lsort -unique [concat [lmap c $clocks { lindex $c 0 }] [lmap c $expected { lindex $c 0 }]]] {
    set got  [lsearch -inline -index 0 $clocks $clock]
    set want [lsearch -inline -index 0 $expected $clock]
    if {$got ne $want} { lappend differences "$clock: read back {$got}, written from {$want}" }
}
result clocks [expr {[llength $expected] > 0 && ![llength $differences]}] \
    [format "%s%s" [join [lmap c $clocks { format "%s %g ps" [lindex $c 0] [lindex $c 1] }] ", "] \
        [expr {[llength $differences] ? "; differ: [lrange $differences 0 2]" : " as written"}]]

# ==============================================================
# Verdict
# ==============================================================

if {$failed} {
    puts "$failed item(s) failed"
    exit 1
}
puts "All items passed"
exit 0
