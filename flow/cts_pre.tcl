# SRAM clock pins leave the clock net before the tree is built
#
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers,
# and hold repair would pay for it. They rejoin on the register tree after the build.

set ::sram_clock_pins {}
set block [ord::get_db_block]

# The register regions only steer placement. Tree and repair buffers would join their groups and be legalized
# outside them, so the regions are taken off before the tree is built.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Clock gates among their registers
#
# A gate whose registers spread over the die (a word that is broadcast to the lanes, the pass-through's data)
# would get a subtree of its own, clocked early and padded behind the gate. Each gate is copied instead for
# every cluster of its registers that the tree would build as one leaf, placed at the cluster's centre and sized
# for its load. The tree builder then takes each copy's input as a sink at the bottom of the tree.
namespace eval gate_regions {
    variable span 20.0
    variable most 12
    variable sizes {4 ICGx1 8 ICGx2 12 ICGx3}
}

proc gate_regions::clusters {sinks dbu} {
    variable span
    variable most
    set left [lsort -real -index 1 $sinks]
    set clusters {}
    while {[llength $left]} {
        lassign [lindex $left 0] - seed_x seed_y
        set inside {}
        set outside {}
        foreach sink $left {
            lassign $sink - x y
            if {$x - $seed_x <= $span * $dbu && abs($y - $seed_y) <= $span * $dbu / 2} {
                lappend inside [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $sink]
            } else {
                lappend outside $sink
            }
        }
        set inside [lsort -real -index 0 $inside]
        set cluster {}
        foreach entry [lrange $inside 0 [expr {$most - 1}]] {
            lappend cluster [lindex $entry 1]
        }
        foreach entry [lrange $inside $most end] {
            lappend outside [lindex $entry 1]
        }
        lappend clusters $cluster
        set left [lsort -real -index 1 $outside]
    }
    return $clusters
}

proc gate_regions::master_for {master count} {
    variable sizes
    regexp {_ASAP7_75t_(\w+)$} $master - threshold
    foreach {limit size} $sizes {
        if {$count <= $limit} {
            return [[ord::get_db] findMaster ${size}_ASAP7_75t_$threshold]
        }
    }
    return [[ord::get_db] findMaster ICGx4_ASAP7_75t_$threshold]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
set moved 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    set only_registers 1
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set only_registers 0
            break
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {!$only_registers || [llength $sinks] == 0} continue

    set index 0
    foreach cluster [gate_regions::clusters $sinks $dbu] {
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $cluster {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set master [gate_regions::master_for [[$gate getMaster] getName] [llength $cluster]]
        if {$index == 0} {
            set copy $gate
            $gate swapMaster $master
        } else {
            set name "[$gate getName]_region_$index"
            set copy [odb::dbInst_create $block $master $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $cluster {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            incr copies
        }
        $copy setLocation [expr {round($sum_x / [llength $cluster])}] [expr {round($sum_y / [llength $cluster])}]
        $copy setPlacementStatus PLACED
        incr moved
        incr index
    }
}
global_connect
detailed_placement
puts "clock tree: [llength $gates] clock gates, $copies copies for register clusters, $moved placed among their registers"
