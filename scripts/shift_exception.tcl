# ==============================================================
# shift_exception.tcl  Proof of the scan-shift hold exception
# ==============================================================
# [CHECK_DESIGN=X.odb] [CHECK_FAULT=case.tcl] openroad -exit scripts/shift_exception.tcl

set failed 0

proc result {item ok message} {
    global failed
    puts [format "%-4s %-11s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
    if {!$ok} { incr failed }
}

# ==============================================================
# Design and shift constraints
# ==============================================================

# read_liberty is wrapped while corners.tcl runs, so the cell functions
# below come from the very files and corners that the flow times with.
set liberty_files {}
rename read_liberty read_liberty_file
proc read_liberty {args} {
    global liberty_files
    set corner ""
    if {[set at [lsearch -exact $args -corner]] >= 0} { set corner [lindex $args $at+1] }
    lappend liberty_files [list $corner [lindex $args end]]
    read_liberty_file {*}$args
}
source flow/corners.tcl
rename read_liberty {}
rename read_liberty_file read_liberty

set design_db [expr {[info exists ::env(CHECK_DESIGN)] && $::env(CHECK_DESIGN) ne "" ?
                     $::env(CHECK_DESIGN) : "build/final/didgeridoo_ru.odb"}]
read_db $design_db
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}

# clock_tree_built is left unset: it only moves the port budgets to the
# mean clock arrival, which costs a full timing run and leaves the case
# analysis as it is.
set shift_sdc constraints/shift.sdc
read_sdc $shift_sdc

# ==============================================================
# Scan flops in the database
# ==============================================================

set masters {}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr scan_flops
        if {$name ni $masters} { lappend masters $name }
    }
}
set masters [lsort $masters]
puts [format "INFO %-11s %d SDFH instances of %d masters: %s" scan_flops $scan_flops [llength $masters] \
    [join $masters ", "]]

# ==============================================================
# SE held at 1
# ==============================================================

# Constants from the shift case analysis
set pins     [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set constant 0
set shown    0
foreach pin $pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value eq "1"} {
        incr constant
    } elseif {[incr shown] <= 20} {
        set net [get_nets -quiet -of_objects $pin]
        set net_name [expr {[llength $net] ? [get_full_name $net] : "no net"}]
        puts [format "FAIL %-11s %s SE is %s on %s" se_constant [get_full_name [get_cells -of_objects $pin]] \
            $value $net_name]
    }
}
set checked [llength $pins]
puts [format "INFO %-11s %d of %d SE pins at 1 under %s" se_constant $constant $checked $shift_sdc]
if {$scan_flops == 0} {
    result se_constant 0 "no SDFH instance in $design_db"
} elseif {$checked != $scan_flops} {
    result se_constant 0 "$checked SE pins found for $scan_flops SDFH instances"
} elseif {$constant != $checked} {
    result se_constant 0 "[expr {$checked - $constant}] of $checked SE pins not held at 1"
} else {
    result se_constant 1 "SE at 1 on all $checked SDFH instances"
}

# ==============================================================
# Liberty functions
# ==============================================================

# Expression trees, with Liberty's precedence: ' and ! over ^, over *, &
# and juxtaposition, over + and |
proc parse_function {text} {
    global tokens position
    set tokens {}
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[0-9]+|\S} $text] {
        if {![regexp {^([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])$} $token]} {
            error "unexpected '$token' in \"$text\""
        }
        lappend tokens $token
    }
    set position 0
    set tree [parse_or]
    if {$position != [llength $tokens]} {
        error "unexpected '[lindex $tokens $position]' in \"$text\""
    }
    return $tree
}

proc parse_or {} {
    global tokens position
    set tree [parse_and]
    while {[lindex $tokens $position] in {+ |}} {
        incr position
        set tree [list or $tree [parse_and]]
    }
    return $tree
}

proc parse_and {} {
    global tokens position
    set tree [parse_xor]
    while {1} {
        set token [lindex $tokens $position]
        if {$token in {* &}} {
            incr position
        } elseif {$token eq "" || $token in {+ | ^ ) '}} {
            return $tree
        }
        set tree [list and $tree [parse_xor]]
    }
}

proc parse_xor {} {
    global tokens position
    set tree [parse_unary]
    while {[lindex $tokens $position] eq "^"} {
        incr position
        set tree [list xor $tree [parse_unary]]
    }
    return $tree
}

proc parse_unary {} {
    global tokens position
    set token [lindex $tokens $position]
    incr position
    if {$token eq "!"} {
        return [list not [parse_unary]]
    } elseif {$token eq "("} {
        set tree [parse_or]
        if {[lindex $tokens $position] ne ")"} { error "unbalanced parenthesis" }
        incr position
    } elseif {$token in {0 1}} {
        set tree [list const $token]
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        set tree [list var $token]
    } else {
        error "operand expected, found '$token'"
    }
    while {[lindex $tokens $position] eq "'"} {
        incr position
        set tree [list not $tree]
    }
    return $tree
}

proc evaluate {tree values} {
    lassign $tree kind left right
    switch $kind {
        const { return $left }
        var   { return [dict get $values $left] }
        not   { return [expr {![evaluate $left $values]}] }
        and   { return [expr {[evaluate $left $values] && [evaluate $right $values]}] }
        or    { return [expr {[evaluate $left $values] || [evaluate $right $values]}] }
        xor   { return [expr {[evaluate $left $values] ^ [evaluate $right $values]}] }
    }
    error "bad tree $tree"
}

proc variables {tree} {
    lassign $tree kind left right
    switch $kind {
        const   { return {} }
        var     { return [list $left] }
        not     { return [variables $left] }
        default { return [lsort -unique [concat [variables $left] [variables $right]]] }
    }
}

# Input dependence by enumeration
proc depends_on {tree input fixed} {
    set free {}
    foreach name [variables $tree] {
        if {$name ne $input && ![dict exists $fixed $name]} { lappend free $name }
    }
    for {set code 0} {$code < (1 << [llength $free])} {incr code} {
        set values $fixed
        set bit 0
        foreach name $free { dict set values $name [expr {($code >> $bit) & 1}]; incr bit }
        dict set values $input 0
        set low [evaluate $tree $values]
        dict set values $input 1
        if {[evaluate $tree $values] != $low} { return 1 }
    }
    return 0
}

# ==============================================================
# Sequential views
# ==============================================================

# Any line whose braces the reader cannot follow stops it with an error,
# so a cell is never passed over unread.
proc read_cells {file wanted} {
    set input [open $file]
    set text  [read $input]
    close $input
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text

    set cells {}
    set stack {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set bare [regsub -all {"[^"]*"} $line ""]
        if {[string first \" $bare] >= 0} { error "$file line $number: unterminated string" }
        set opens  [regexp -all {\{} $bare]
        set closes [regexp -all {\}} $bare]
        set cell   [expr {[llength $stack] >= 2 ? [lindex $stack 1 1] : ""}]
        set inside [expr {$cell ne "" && $cell in $wanted}]

        if {$opens == 1 && $closes == 0 &&
            [regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> kind argument]} {
            lappend stack [list $kind $argument]
            if {[llength $stack] == 2 && $kind eq "cell" && $argument in $wanted} {
                if {[dict exists $cells $argument]} { error "$file line $number: $argument defined twice" }
                dict set cells $argument {pins {} functions {} ff {} ff_groups 0}
            } elseif {$inside && [llength $stack] == 3 && $kind eq "pin"} {
                dict with cells $cell { lappend pins $argument }
            } elseif {$inside && [llength $stack] == 3 && $kind eq "ff"} {
                dict with cells $cell {
                    set ff [split [string map {" " ""} $argument] ,]
                    incr ff_groups
                }
            }
            continue
        }
        if {$opens != $closes && !($opens == 0 && $closes == 1 && [string trim $bare] eq "\}")} {
            error "$file line $number: unparsed line: [string trim $line]"
        }
        if {$closes == 1 && $opens == 0} {
            if {![llength $stack]} { error "$file line $number: unbalanced brace" }
            set stack [lrange $stack 0 end-1]
            continue
        }

        if {$inside && [llength $stack] == 3 &&
            [regexp {^\s*(\w+)\s*:\s*"([^"]*)"\s*;?\s*$} $line -> attribute value]} {
            lassign [lindex $stack 2] kind argument
            if {$kind eq "ff" && $attribute eq "next_state"} {
                dict set cells $cell next_state $value
            } elseif {$kind eq "pin" && $attribute eq "function"} {
                dict set cells $cell functions $argument $value
            }
        }
    }
    if {[llength $stack]} { error "$file: [llength $stack] group(s) left open at the end" }
    return $cells
}

# Sequential files of each corner
set views {}
foreach entry $liberty_files {
    lassign $entry corner file
    if {![string match *_SEQ_* [file tail $file]]} continue
    if {[catch {read_cells $file $masters} cells]} {
        result d_ignored 0 "cannot read [file tail $file]: $cells"
        continue
    }
    lappend views [list $corner $file $cells]
}
puts [format "INFO %-11s %d sequential Liberty files read by flow/corners.tcl" d_ignored [llength $views]]

# ==============================================================
# D ignored with SE at 1
# ==============================================================

# Each master at each corner
set corners [lsort -unique [lmap entry $liberty_files {lindex $entry 0}]]
foreach master $masters {
    set notes {}
    set found {}
    foreach view $views {
        lassign $view corner file cells
        if {![dict exists $cells $master]} continue
        lappend found $corner
        set cell  [dict get $cells $master]
        set where [file tail $file]
        if {"D" ni [dict get $cell pins] || "SE" ni [dict get $cell pins]} {
            lappend notes "no D or SE pin in $where"
            continue
        }
        if {[dict get $cell ff_groups] != 1} {
            lappend notes "[dict get $cell ff_groups] ff groups in $where"
            continue
        }
        if {![dict exists $cell next_state]} {
            lappend notes "ff group without next_state in $where"
            continue
        }
        if {![dict exists $cell functions QN]} {
            lappend notes "no QN function in $where"
            continue
        }
        set functions [list next_state [dict get $cell next_state]]
        dict for {pin function} [dict get $cell functions] { lappend functions $pin $function }
        foreach {name function} $functions {
            if {[catch {parse_function $function} tree]} {
                lappend notes "$name in $where: $tree"
            } elseif {[catch {depends_on $tree D {SE 1}} depends]} {
                lappend notes "$name in $where: $depends"
            } elseif {$depends} {
                lappend notes "$name \"$function\" follows D with SE at 1 in $where"
            }
        }
    }
    foreach corner $corners {
        if {$corner ni $found} { lappend notes "no sequential view at corner [expr {$corner eq "" ? "default" : $corner}]" }
    }
    set message "next_state and QN ignore D with SE at 1 in [llength $found] views ([join $found {, }])"
    if {[llength $notes]} { set message [join [lrange $notes 0 4] "; "] }
    result d_ignored [expr {[llength $notes] == 0}] "$master: $message"
}
if {![llength $masters]} {
    result d_ignored 0 "no SDFH master in $design_db"
}

# ==============================================================
# Verdict
# ==============================================================

if {$failed} {
    puts "$failed item(s) failed"
    exit 1
}
puts "All items passed"
exit 0
