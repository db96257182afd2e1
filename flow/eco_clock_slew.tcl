# ECO edits: clock nets over the slew aim at the slow corner, read on the routed wires
#
# The tree is built against estimated wires. Once routed, the roots of some gated subtrees drive five or six
# leaf buffers 50 um apart, and their leaf inputs read up to 84 ps at SS against the 60 ps clock-pin limit. Their
# drivers get the next size up, in passes timed again in between, up to BUFx24, and clock gates up to ICGx5 of
# their threshold. Each step loads the net in front of the cell more, so a step that takes that net over the aim
# is undone where its driver has no larger size. A net still over 58 ps with a BUFx24 is long rather than heavy:
# with four sinks or more, a copy of its driver (smaller if the gate in front needs it, or else a repeater
# halfway, one level deeper) takes the sinks beyond the median distance, and with fewer, a repeater goes halfway
# to each sink over 40 um away. A last round of sizing follows. Sizing aims at 50 ps, since the timer here read clock nets up to 6 ps
# under the project's clock-tree check on run f10.
#
# Nets that sizing leaves at or under 58 ps are not split. The copy's new wire is not routed yet, so the timer
# here does not see it on the net in front, which can end far over the limit once routed. On routed wires the
# timer here and the clock-tree check read the tree alike. For the same reason a net whose farthest sink lies
# over 60 um from its driver (the upper levels of the tree) is sized only above 58 ps: a larger driver may not
# fit in place, and once legalization moves it, its long net and the one in front are routed again among
# finished wires, where they can come out far longer.

set ::aim_ps 50
set ::long_net_ps 58
set ::long_reach_um 60
set ::next_size {
    BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
foreach threshold {L R} {
    foreach {from to} {1 2 2 3 3 4 4 5} {
        dict set ::next_size ICGx${from}_ASAP7_75t_$threshold ICGx${to}_ASAP7_75t_$threshold
    }
}

extract_parasitics {*}$::env(KL_EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_tree_worst {block} {
    set tree_worst 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set tree_worst [expr {max($tree_worst, [worst_slew_ps $net])}]
    }
    return $tree_worst
}

# Whether the net in front of a buffer may take more load: its driver can be sized up later, or it stays within
# the aim or within what it read before
proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc input_can_take {buffer before} {
    set input_net [[clock_input $buffer] getNet]
    set driver [net_driver $input_net]
    if {$driver ne "" && [dict exists $::next_size [[$driver getMaster] getName]]} {
        return 1
    }
    return [expr {[worst_slew_ps $input_net] <= max($::aim_ps, $before)}]
}

# Distance in um from a net's driver to its farthest sink
proc reach_um {net driver} {
    lassign [$driver getLocation] driver_x driver_y
    set reach 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    expr {$reach / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc size_passes {block label} {
    set resized 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set pass_resized 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set worst [worst_slew_ps $net]
            if {$worst <= $::aim_ps} continue

            set driver [net_driver $net]
            if {$driver eq ""} continue
            if {$worst <= $::long_net_ps && [reach_um $net $driver] > $::long_reach_um} continue
            set master [[$driver getMaster] getName]
            if {![dict exists $::next_size $master]} continue
            set before [worst_slew_ps [[clock_input $driver] getNet]]
            $driver swapMaster [[ord::get_db] findMaster [dict get $::next_size $master]]
            if {![input_can_take $driver $before]} {
                $driver swapMaster [[ord::get_db] findMaster $master]
                continue
            }
            incr pass_resized
            puts [format "eco: %s pass %d, %s %s -> %s, %.1f ps on %s" $label $pass [$driver getName] $master \
                      [dict get $::next_size $master] $worst [$net getName]]
        }
        incr resized $pass_resized
        if {$pass_resized == 0} break
    }
    return $resized
}

puts [format "eco: worst clock slew %.1f ps before the edits" [clock_tree_worst $block]]
set resized [size_passes $block sizing]
puts [format "eco: worst clock slew %.1f ps after sizing on the old wires, %d clock buffers upsized" \
          [clock_tree_worst $block] $resized]

# Long nets: a copy of the driver for the far half of four or more sinks, or repeaters to two or three
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst [worst_slew_ps $net]
    if {$worst <= $::long_net_ps} continue

    set driver [net_driver $net]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts [format "eco: clock net over the slew aim left as it is: %s (%.1f ps)" [$net getName] $worst]
        continue
    }
    lassign [$driver getLocation] driver_x driver_y

    if {[llength $sinks] < 4} {
        set index 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= 40 * $dbu} continue
            set name "[$driver getName]_repeater_$index"
            incr index
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
            set repeater_net [odb::dbNet_create $block "${name}_net"]
            $repeater_net setSigType CLOCK
            $iterm disconnect
            $iterm connect $repeater_net
            [$repeater findITerm A] connect $net
            [$repeater findITerm Y] connect $repeater_net
            $repeater setLocation [expr {round(($x + $driver_x) / 2.0)}] [expr {round(($y + $driver_y) / 2.0)}]
            $repeater setPlacementStatus PLACED
        }
        if {$index > 0} {
            incr split
        }
        puts [format "eco: %d repeaters on %s (%.1f ps)" $index [$net getName] $worst]
        continue
    }

    set input_net [[$driver findITerm A] getNet]
    set input_slew_before [worst_slew_ps $input_net]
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
    set far_net [odb::dbNet_create $block "[$net getName]_far"]
    $far_net setSigType CLOCK
    foreach entry $far {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $far_net
    }

    # The copy takes the driver's size, or a smaller one where a clock gate in front cannot drive that
    set copy ""
    foreach master [list [[$driver getMaster] getName] BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L] {
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $far_net
        $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
        $copy setPlacementStatus PLACED
        if {[input_can_take $copy $input_slew_before]} break
        odb::dbInst_destroy $copy
        set copy ""
    }
    # Where the gate in front cannot drive a copy either, a repeater halfway to the far half drives it from the
    # net itself, one level deeper in the tree
    if {$copy eq ""} {
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "${name}_repeater"]
        [$copy findITerm A] connect $net
        [$copy findITerm Y] connect $far_net
        $copy setLocation [expr {round(($sum_x / [llength $far] + $driver_x) / 2.0)}] \
            [expr {round(($sum_y / [llength $far] + $driver_y) / 2.0)}]
        $copy setPlacementStatus PLACED
        incr split
        puts [format "eco: %s_repeater takes %d of %d sinks of %s behind a gate (%.1f ps)" $name [llength $far] \
                  [llength $sinks] [$net getName] $worst]
        continue
    }
    incr split
    puts [format "eco: %s takes %d of %d sinks of %s (%.1f ps)" $name [llength $far] [llength $sinks] \
              [$net getName] $worst]
}
global_connect
puts "eco: $split clock nets split or repeated"

set resized [size_passes $block "last round"]
puts [format "eco: worst clock slew %.1f ps after the edits on the old wires, %d more buffers upsized" \
          [clock_tree_worst $block] $resized]
