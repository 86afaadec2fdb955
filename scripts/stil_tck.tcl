# ==============================================================
# stil_tck.tcl  STIL tck waveforms against the shift constraints
# ==============================================================
# STIL_FILE=X.stil [CHECK_DESIGN=X.odb] [CHECK_SDC=constraints/shift.sdc] openroad -exit scripts/stil_tck.tcl

set failed 0

proc result {item ok message} {
    global failed
    puts [format "%-4s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    if {!$ok} { incr failed }
}

proc give_up {message} {
    puts [format "FAIL %-10s %s" run $message]
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set stil_file [setting STIL_FILE ""]
set design_db [setting CHECK_DESIGN build/final/didgeridoo_ru.odb]
set sdc_file  [setting CHECK_SDC constraints/shift.sdc]
foreach file [list $stil_file $design_db $sdc_file] {
    if {$file eq "" || ![file exists $file]} { give_up "no file '$file'" }
}

# ==============================================================
# tck as OpenSTA reads it
# ==============================================================

source flow/setup.tcl
set_thread_count 2
read_db $design_db
read_sdc $sdc_file

set clock [sta::find_clock tck]
if {$clock eq "NULL" || $clock eq ""} { give_up "$sdc_file creates no clock tck" }
set period [expr {[$clock period] * 1e12}]
set rise   [expr {[$clock time rise] * 1e12}]
set fall   [expr {[$clock time fall] * 1e12}]
puts [format "INFO %-10s %s: period %.0f ps, rise at %.0f ps, fall at %.0f ps" sdc $sdc_file $period $rise $fall]

# ==============================================================
# STIL statements
# ==============================================================

# Tokens without comments and annotations. Ann is dropped with its text.
proc stil_tokens {text} {
    set found {}
    set index 0
    set length [string length $text]
    while {$index < $length} {
        if {[regexp -start $index -indices {\A\s+} $text span]} {
            set index [expr {[lindex $span 1] + 1}]
        } elseif {[string range $text $index $index+1] eq "//"} {
            set end [string first "\n" $text $index]
            set index [expr {$end < 0 ? $length : $end + 1}]
        } elseif {[string range $text $index $index+1] in {"/*" "\{*"}} {
            set close [expr {[string index $text $index] eq "/" ? "*/" : "*\}"}]
            set end [string first $close $text $index]
            if {$end < 0} { error "unclosed [string range $text $index $index+1]" }
            if {[lindex $found end] eq "word Ann"} { set found [lrange $found 0 end-1] }
            set index [expr {$end + 2}]
        } elseif {[regexp -start $index -indices {\A("[^"]*"|'[^']*'|[{};=]|[^\s{};="']+)} $text span]} {
            set token [string range $text {*}$span]
            switch -- [string index $token 0] {
                "\"" { lappend found [list string [string range $token 1 end-1]] }
                "'"  { lappend found [list expr [string range $token 1 end-1]] }
                default {
                    lappend found [list [expr {$token in {"\{" "\}" ";" "="} ? "punct" : "word"}] $token]
                }
            }
            set index [expr {[lindex $span 1] + 1}]
        } else {
            error "unreadable text at character $index"
        }
    }
    return $found
}

# Statements {words block}, the block empty for a statement ended by ';'
proc stil_block {tokens index nested} {
    set statements {}
    set words {}
    while {$index < [llength $tokens]} {
        lassign [lindex $tokens $index] kind value
        incr index
        if {$kind eq "punct" && $value eq ";"} {
            lappend statements [list $words {}]
            set words {}
        } elseif {$kind eq "punct" && $value eq "\{"} {
            lassign [stil_block $tokens $index 1] body index
            lappend statements [list $words $body]
            set words {}
        } elseif {$kind eq "punct" && $value eq "\}"} {
            if {!$nested || [llength $words]} { error "unexpected \}" }
            return [list $statements $index]
        } else {
            lappend words $value
        }
    }
    if {$nested || [llength $words]} { error "the file ends inside a block" }
    return [list $statements $index]
}

proc picoseconds {expression} {
    if {![regexp {^\s*([0-9.]+)\s*(s|ms|us|ns|ps)\s*$} $expression -> value unit]} {
        error "unsupported time expression '$expression'"
    }
    return [expr {$value * [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1.0} $unit]}]
}

# ==============================================================
# Groups and tck waveforms
# ==============================================================

if {[catch {
    set source [open $stil_file]
    set text [read $source]
    close $source
    lassign [stil_block [stil_tokens $text] 0 0] statements

    set groups {}
    set tables {}
    foreach statement $statements {
        lassign $statement words body
        switch -- [lindex $words 0] {
            SignalGroups {
                foreach entry $body {
                    lassign [lindex $entry 0] name equals members
                    if {$equals ne "="} { error "unsupported signal group $name" }
                    set names {}
                    foreach member [split $members +] {
                        set member [string trim [string trim $member] \"]
                        lappend names {*}[expr {[dict exists $groups $member] ? [dict get $groups $member] : $member}]
                    }
                    dict set groups $name $names
                }
            }
            Timing {
                foreach table $body {
                    lassign $table header items
                    if {[lindex $header 0] ne "WaveformTable"} { error "unsupported [lindex $header 0] in Timing" }
                    set name [lindex $header 1]
                    set table_period ""
                    set pulses {}
                    foreach item $items {
                        lassign $item item_words entries
                        switch -- [lindex $item_words 0] {
                            Period    { set table_period [picoseconds [lindex $item_words 1]] }
                            Waveforms {
                                foreach entry $entries {
                                    lassign $entry signal shapes
                                    set signal [lindex $signal 0]
                                    set members [expr {[dict exists $groups $signal] ? [dict get $groups $signal] : $signal}]
                                    if {"tck" ni $members} continue
                                    foreach shape $shapes {
                                        lassign $shape chars events
                                        set chars [lindex $chars 0]
                                        set waves [lrepeat [string length $chars] {}]
                                        foreach event $events {
                                            lassign [lindex $event 0] time kinds
                                            set kinds [split $kinds /]
                                            for {set at 0} {$at < [string length $chars]} {incr at} {
                                                set kind [lindex $kinds [expr {[llength $kinds] > 1 ? $at : 0}]]
                                                lset waves $at [concat [lindex $waves $at] [list [list [picoseconds $time] $kind]]]
                                            }
                                        }
                                        foreach char [split $chars ""] wave $waves {
                                            if {[lsearch -index 1 $wave U] >= 0} { lappend pulses $char $wave }
                                        }
                                    }
                                }
                            }
                            default { error "unsupported [lindex $item_words 0] in WaveformTable $name" }
                        }
                    }
                    dict set tables $name [list $table_period $pulses]
                }
            }
        }
    }
} problem]} {
    give_up "$stil_file: $problem"
}
if {![dict size $tables]} { give_up "$stil_file holds no WaveformTable" }

# ==============================================================
# Verdicts
# ==============================================================

# Edges are compared within the period, where the SDC's fall at its
# period's end is the STIL's fall at 0 ns.
proc phase {time period} { return [expr {fmod(fmod($time, $period) + $period, $period)}] }
proc same {one two} { return [expr {abs($one - $two) < 0.5}] }

dict for {name table} $tables {
    lassign $table table_period pulses
    if {$table_period eq ""} {
        result tck_period 0 "$name: no Period"
        continue
    }
    result tck_period [same $table_period $period] [format "%s: period %.0f ps, %s %.0f ps" $name $table_period $sdc_file $period]
    if {![llength $pulses]} {
        result tck_rise 0 "$name: no pulse of tck"
        continue
    }
    foreach {char wave} $pulses {
        set kinds [lsort [lmap event $wave {lindex $event 1}]]
        if {$kinds ne {D U}} {
            result tck_rise 0 "$name: tck '$char' has events [join $kinds /], not one rise and one fall"
            continue
        }
        set wave_rise [lindex [lsearch -inline -index 1 $wave U] 0]
        set wave_fall [lindex [lsearch -inline -index 1 $wave D] 0]
        result tck_rise [same [phase $wave_rise $period] [phase $rise $period]] \
            [format "%s: tck '%s' rises at %.0f ps, %s at %.0f ps" $name $char $wave_rise $sdc_file $rise]
        result tck_fall [same [phase $wave_fall $period] [phase $fall $period]] \
            [format "%s: tck '%s' falls at %.0f ps, %s at %.0f ps" $name $char $wave_fall $sdc_file $fall]
    }
}

if {$failed} {
    puts "$failed item(s) failed"
    exit 1
}
puts "All items passed"
