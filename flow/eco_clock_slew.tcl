# ECO edits: clock buffers whose net reads over the slew aim at the slow corner get the next size up
#
# The tree is built against estimated wires. Once routed, the roots of some gated subtrees drive five or six
# leaf buffers 50 um apart, and their leaf inputs read up to 84 ps at SS against the 60 ps clock-pin limit. After one
# step up to BUFx12f, three such nets of run f7 still read 57 to 61 ps, so the sizes go on to BUFx16f and BUFx24.

set aim_ps 55
set next_size {
    BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

proc worst_slew_ps {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

set block [ord::get_db_block]

proc clock_tree_worst {block} {
    set tree_worst 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set tree_worst [expr {max($tree_worst, [worst_slew_ps $net])}]
    }
    return $tree_worst
}

# Passes of one size step each, timed again in between, since one step up can leave a net over the aim
puts [format "eco: worst clock slew %.1f ps before the edits" [clock_tree_worst $block]]
set resized 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set left {}
    set pass_resized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set worst [worst_slew_ps $net]
        if {$worst <= $aim_ps} continue

        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set master [[$driver getMaster] getName]
        if {![dict exists $next_size $master]} {
            lappend left [format "%s (%s, %.1f ps)" [$net getName] $master $worst]
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
        incr pass_resized
        puts [format "eco: pass %d, %s %s -> %s, %.1f ps on %s" $pass [$driver getName] $master \
                  [dict get $next_size $master] $worst [$net getName]]
    }
    incr resized $pass_resized
    if {$pass_resized == 0} break
}
puts [format "eco: worst clock slew %.1f ps after sizing on the old wires, %d clock buffers upsized" \
          [clock_tree_worst $block] $resized]

# Nets still over the aim with the largest driver are long rather than heavy. A copy of the driver, on the same
# input net and placed among the sinks beyond the driver's median distance, takes those sinks over, so the sinks
# stay at the same depth of the tree.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst [worst_slew_ps $net]
    if {$worst <= $aim_ps} continue

    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4} {
        puts [format "eco: clock net over the slew aim left as it is: %s (%.1f ps)" [$net getName] $worst]
        continue
    }
    set input_net [[$driver findITerm A] getNet]
    lassign [$driver getLocation] driver_x driver_y
    set by_distance {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set by_distance [lsort -real -index 0 $by_distance]
    set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]

    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set name "[$driver getName]_far"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set far_net [odb::dbNet_create $block "[$net getName]_far"]
    $far_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $far_net
    foreach entry $far {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $far_net
    }
    $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $copy setPlacementStatus PLACED
    incr split
    puts [format "eco: %s takes %d of %d sinks of %s (%.1f ps)" $name [llength $far] [llength $sinks] \
              [$net getName] $worst]
}
global_connect
puts "eco: $split clock nets split"
