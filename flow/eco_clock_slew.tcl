# ECO edits: clock buffers whose net reads over the slew aim at the slow corner get the next size up
#
# The tree is built against estimated wires. Once routed, the roots of some gated subtrees drive five or six
# leaf buffers 50 um apart, and their leaf inputs read up to 84 ps at SS against the 60 ps clock-pin limit. A net
# whose driver is already a BUFx12f stays as it is: splitting such nets in two raised the skew by 18 ps.

set aim_ps 55
set next_size {
    BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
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
set resized 0
set left {}
set tree_worst 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst [worst_slew_ps $net]
    if {$worst > $tree_worst} {
        set tree_worst $worst
    }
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
    incr resized
    puts [format "eco: %s %s -> %s, %.1f ps on %s" [$driver getName] $master [dict get $next_size $master] \
              $worst [$net getName]]
}
puts [format "eco: worst clock slew %.1f ps before the edits, %d clock buffers upsized" $tree_worst $resized]
foreach item $left {
    puts "eco: clock net over the slew aim with a driver that is not resized: $item"
}
