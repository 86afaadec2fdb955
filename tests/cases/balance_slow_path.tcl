# Bad case of the leaf balance stage: after its swaps, every
# combinational cell on the worst setup path at SS takes the smallest
# RVT cell of its family, which slows the path by more than its slack.
# The stage must stop on the timing of its modes.
# expect FAIL timing
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set slowed 0
set seen {}
foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set name [get_full_name $cell]
    if {$name in $seen} continue
    lappend seen $name
    set ref [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|ICG|DLL|fake)} $ref]} continue
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $ref -> family]} continue
    set smallest ""
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_R] {
        set area [get_property $lib_cell area]
        if {$smallest eq "" || $area < $least} { set smallest [get_name $lib_cell]; set least $area }
    }
    if {$smallest eq "" || $smallest eq $ref} continue
    if {![catch {replace_cell $cell $smallest}]} {
        puts "Fault: $name $ref to $smallest"
        incr slowed
    }
}
puts "Fault: $slowed cells of the worst setup path made smaller"
if {$slowed == 0} { utl::error FLW 65 "the fault changed no cell" }
