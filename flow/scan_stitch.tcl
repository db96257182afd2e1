# Scan chains by location, after the first global placement, and the scan_en buffer tree
#
# Chains 0 to 30 take the clk registers and chain 31 the cfg_clk registers. Registers are ordered along a
# serpentine over the die and cut into chains of equal length, so each chain stays in one area. A chain
# never ends on the first stage of a synchronizer, whose output must feed only its second stage.

namespace eval scan {
    variable band 10.0
    variable asynchronous_inputs {rst_n cfg_rst_n}
    variable leaf_fanout 24
    variable trunk_fanout 12
}

proc scan::driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    return {}
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc scan::clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [scan::driver $net] kind object
        if {$kind eq "port"} {
            return $object
        }
        if {$kind ne "inst"} {
            return {}
        }
        set master [[$object getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$object findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$object findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# Register behind a data pin, through buffers and inverters
proc scan::register_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        lassign [scan::driver $net] kind object
        if {$kind ne "inst"} {
            return {}
        }
        set master [[$object getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
            return $object
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return {}
        }
        set net [[$object findITerm A] getNet]
    }
    return {}
}

# Whether a data pin is held by a tie cell, through buffers and inverters
proc scan::is_tied {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        lassign [scan::driver $net] kind object
        if {$kind ne "inst"} {
            return 0
        }
        set master [[$object getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$object findITerm A] getNet]
    }
    return 0
}

# Input port behind a pin, through buffers and inverters
proc scan::port_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        lassign [scan::driver $net] kind object
        if {$kind eq "port"} {
            return $object
        }
        if {$kind ne "inst" || ![regexp {^(BUF|INV|HB)} [[$object getMaster] getName]]} {
            return {}
        }
        set net [[$object findITerm A] getNet]
    }
    return {}
}

proc scan::centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan::serpentine_key {x y} {
    variable band
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    format "%06d %+012.3f" $row $along
}

proc scan::output_net {block inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $net
    }
    return $net
}

proc scan::drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $net
    }
}

set block [ord::get_db_block]

# Scan elements: register, scan input pin, clock, place, and whether it starts a synchronizer
set elements {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set scan_input [$inst findITerm SI]
        set data [$inst findITerm D]
    } elseif {[string match DFFASRHQN* $master]} {
        set mux [$block findInst "[$inst getName]_scan_mux"]
        if {$mux eq "NULL"} {
            error "scan stitch: [$inst getName] has no scan multiplexer"
        }
        set scan_input [$mux findITerm A2]
        set data [$mux findITerm B2]
    } else {
        continue
    }
    set clock [scan::clock_of [$inst findITerm CLK]]
    set source [scan::register_behind $data]
    set first_stage 0
    if {$source ne ""} {
        set first_stage [expr {[scan::clock_of [$source findITerm CLK]] ne $clock}]
    } elseif {[scan::port_behind $data] in $scan::asynchronous_inputs} {
        # A reset synchronizer's first stage takes the raw reset on its data pin
        set first_stage 1
    } elseif {[string match DFFASRHQN* $master] && [scan::is_tied $data]
              && [scan::port_behind [$inst findITerm RESETN]] in $scan::asynchronous_inputs} {
        # or, where it asserts at once, a constant on its data pin and the raw reset on its clear
        set first_stage 1
    }
    lassign [scan::centre $inst] x y
    lappend elements [list [scan::serpentine_key $x $y] $inst $scan_input $clock $first_stage]
}
set elements [lsort -index 0 $elements]

set clk_elements {}
set cfg_elements {}
foreach element $elements {
    switch -- [lindex $element 3] {
        clk { lappend clk_elements $element }
        cfg_clk { lappend cfg_elements $element }
        default { error "scan stitch: [[lindex $element 1] getName] is clocked by neither clk nor cfg_clk" }
    }
}

# Cut the clk registers into 31 chains of equal length
set chains {}
set count [llength $clk_elements]
for {set chain 0} {$chain < 31} {incr chain} {
    set first [expr {$chain * $count / 31}]
    set last [expr {($chain + 1) * $count / 31 - 1}]
    lappend chains [lrange $clk_elements $first $last]
}
lappend chains $cfg_elements

# Stitch each chain from its scan_in port to its scan_out port
set lengths {}
for {set chain 0} {$chain < 32} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} {
        error "scan stitch: chain $chain is empty"
    }

    # No chain ends on a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [lindex $members $end 4]} {
        incr end -1
    }
    if {[lindex $members $end 4]} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    if {$end != [llength $members] - 1} {
        set tail [lindex $members $end]
        set members [linsert [lreplace $members $end $end] end $tail]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach member $members {
        lassign $member key inst scan_input
        $scan_input connect $previous
        set previous [scan::output_net $block $inst]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    scan::drop_tie $old
    lappend lengths [llength $members]
}
puts "scan stitch: 32 chains, clk chains of [tcl::mathfunc::min {*}[lrange $lengths 0 30]] to\
      [tcl::mathfunc::max {*}[lrange $lengths 0 30]] registers, cfg_clk chain of [lindex $lengths 31]"

# scan_en buffer tree, leaves by place along the same serpentine
set scan_en_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
    lassign [scan::centre [$iterm getInst]] x y
    lappend sinks [list [scan::serpentine_key $x $y] $iterm $x $y]
}
set sinks [lsort -index 0 $sinks]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set level 0
set fanout $scan::leaf_fanout
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
while {[llength $sinks] > 8} {
    set next {}
    for {set first 0} {$first < [llength $sinks]} {incr first $fanout} {
        set group [lrange $sinks $first [expr {$first + $fanout - 1}]]
        set name "scan_en_tree_${level}_[llength $next]"
        set master [expr {$level ? $trunk_master : $leaf_master}]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        set x 0.0
        set y 0.0
        foreach sink $group {
            set iterm [lindex $sink 1]
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + [lindex $sink 2]}]
            set y [expr {$y + [lindex $sink 3]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_en_net
        lappend next [list [lindex $group 0 0] [$buffer findITerm A] $x $y]
    }
    set sinks $next
    set fanout $scan::trunk_fanout
    incr level
}
puts "scan stitch: scan_en tree of $level levels, [llength $sinks] buffers on the port"

# The scan multiplexers in front of the asynchronous-reset registers are kept as built. Timing repair would
# otherwise fold them into the logic around them, and the chains could no longer be traced by the checks.
set scan_muxes [get_cells -quiet *_scan_mux]
set_dont_touch $scan_muxes
puts "scan stitch: [llength $scan_muxes] scan multiplexers kept as built"
