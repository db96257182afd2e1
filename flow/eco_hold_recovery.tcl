# ECO edits: hold buffers that the routed layout no longer needs
#
# Hold repair first runs on the built tree with estimated wires, and a buffer that it adds there is never taken
# out. Once routed, many of them are surplus: on f17 at FF, the 1,136 scan inputs behind hold buffers read 30 to
# 80 ps of hold slack, where those without read 20 to 40 ps, with the same clock skew. A hold buffer is removed
# where the hold slack at its output, less its own delay, keeps at least 10 ps at every corner. Of two buffers on
# one path only the first is taken, since the slack read at the second still counts the first. Buffers on port
# nets stay, and so do those on paths without a hold check here. The repair that follows the edits puts a buffer
# back wherever a path then needs one.

set keep_ps 10.0

extract_parasitics {*}$::env(KL_EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc pin_number {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        return ""
    }
    return $value
}

set candidates 0
set removable {}
set claimed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} continue
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
    if {[dict exists $claimed [$input getId]] || [dict exists $claimed [$output getId]]} continue
    incr candidates

    set input_pin [get_pins $name/A]
    set output_pin [get_pins $name/Y]
    set slack [pin_number $output_pin slack_min]
    if {$slack eq "" || $slack > 1e4} continue
    set delay 0.0
    foreach edge {rise fall} {
        set before [pin_number $input_pin arrival_min_$edge]
        set after [pin_number $output_pin arrival_min_$edge]
        if {$before eq "" || $after eq ""} {
            set delay 1e9
            break
        }
        set delay [expr {max($delay, $after - $before)}]
    }
    if {$slack - $delay < $keep_ps} continue

    lappend removable $name
    dict set claimed [$input getId] 1
    dict set claimed [$output getId] 1
}
if {[llength $removable]} {
    remove_buffers [get_cells $removable]
}
puts "eco: [llength $removable] of $candidates hold buffers removed, each leaving at least $keep_ps ps of hold slack"
