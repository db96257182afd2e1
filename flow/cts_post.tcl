# SRAM clock pins onto the register tree, then timing repair against the built tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Leaf buffers of each clock: buffers of the tree that clock registers, by the root net they come from
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

# Ungated nets of the tree by root: leaf nets that clock registers, and every other net of the tree. Gated
# nets are left out, since a gate closed for its registers would stop an SRAM's clock with them.
set leaves {}
set branches {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    set clocks_registers 0
    set points {}
    lassign [$inst getLocation] x y
    lappend points [list $x $y]
    foreach iterm [$out getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set clocks_registers 1
        }
        if {[$iterm isInputSignal]} {
            lappend points [[$iterm getInst] getLocation]
        }
    }
    set entry [list [tree_root $out] $out $points]
    if {$clocks_registers} {
        lappend leaves $entry
    } else {
        lappend branches $entry
    }
}

proc nearest_net {nets root x y} {
    set best {}
    set best_distance 1e18
    foreach entry $nets {
        lassign $entry net_root net points
        if {$net_root ne $root} continue
        foreach point $points {
            lassign $point point_x point_y
            set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    list $best $best_distance
}

set sram_index 0
foreach entry $::sram_clock_pins {
    lassign $entry name root
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y

    # A leaf within reach, else the nearest point of a net higher in the tree. Where the registers around an
    # SRAM are all behind gates, the nearest ungated leaf can lie 100 um away.
    lassign [nearest_net $leaves $root $x $y] best best_distance
    if {$best_distance > 30 * $dbu} {
        lassign [nearest_net [concat $leaves $branches] $root $x $y] best best_distance
    }
    if {$best eq ""} {
        error "clock tree: no leaf of $root for $name"
    }
    # Each SRAM clock pin takes 25 fF, so it hangs on the leaf through a buffer of its own beside the pin,
    # and the leaf's slew stays that of its registers. A BUFx4f drove it at 84 ps at SS.
    set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set buffer_name sram_clock_buffer_$sram_index
    incr sram_index
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set sram_net [odb::dbNet_create $block ${buffer_name}_net]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation [expr {round($x) + 2 * $dbu}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on %s through %s, %.1f um away" $name [$best getName] $buffer_name \
        [expr {$best_distance / double($dbu)}]]
}

global_connect

source $::env(FLOW_DIR)/scan_restitch.tcl

# Clock tree roots at their pins
source $::env(FLOW_DIR)/port_buffers.tcl

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(KL_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
