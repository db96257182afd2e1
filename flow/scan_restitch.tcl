# Scan chains stitched again after the clock tree, leaf by leaf
#
# Registers on one leaf net of the tree share their clock edge, so a shift from one to the next meets hold with
# no buffer. Between leaves the skew needs hold buffers: on the routed f10, 5,205 of 17,082 links between
# different leaves had them (6,187 buffers), and 10 of 11,610 links within a leaf. Each chain therefore keeps its
# registers and its two ends from the first stitch, and the registers between the ends are ordered leaf by leaf,
# leaves along the same serpentine as the first stitch.

namespace eval restitch {
    variable band 10.0
}

proc restitch::is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc restitch::centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc restitch::serpentine_key {x y} {
    variable band
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    format "%06d %+012.3f" $row $along
}

set block [ord::get_db_block]

# Scan elements: register, scan input pin, leaf net and place
set scan_inputs {}
set elements {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set scan_input [$inst findITerm SI]
    } elseif {[string match DFFASRHQN* $master]} {
        set mux [$block findInst "[$inst getName]_scan_mux"]
        if {$mux eq "NULL"} {
            error "scan restitch: [$inst getName] has no scan multiplexer"
        }
        set scan_input [$mux findITerm A2]
    } else {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [restitch::centre $inst] x y
    lappend elements [list $inst $scan_input {} $leaf $x $y]
    dict set scan_inputs [$scan_input getId] 1
}

# Scan input behind a net, through buffers and inverters: the next register of a chain, or the chain's output
proc restitch::next_link {net scan_inputs} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {[dict exists $scan_inputs [$iterm getId]]} {
                    return [list input [$iterm getId]]
                }
                if {[$iterm isInputSignal] && [restitch::is_buffer [$iterm getInst]]} {
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set nets $next
    }
    return {}
}

# Chains as the first stitch left them, from scan_in to scan_out
set by_input {}
foreach element $elements {
    dict set by_input [[lindex $element 1] getId] $element
}
set chains {}
set seen {}
for {set chain 0} {$chain < 32} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set link [restitch::next_link $head $scan_inputs]
    set members {}
    while {[lindex $link 0] eq "input"} {
        set element [dict get $by_input [lindex $link 1]]
        set name [[lindex $element 0] getName]
        if {[dict exists $seen $name]} {
            error "scan restitch: $name is reached twice"
        }
        dict set seen $name 1
        lappend members $element
        set link [restitch::next_link [[[lindex $element 0] findITerm QN] getNet] $scan_inputs]
    }
    if {$link ne [list port "scan_out\[$chain\]"] || [llength $members] < 2} {
        error "scan restitch: chain $chain does not run from scan_in to its scan_out"
    }
    lappend chains $members
}
if {[dict size $seen] != [llength $elements]} {
    error "scan restitch: [expr {[llength $elements] - [dict size $seen]}] scan registers are on no chain"
}

# Leaves ordered by the serpentine key of their centre, registers of a leaf by their own
proc restitch::order {members} {
    set leaves {}
    foreach member $members {
        dict lappend leaves [[lindex $member 3] getId] $member
    }
    set keyed {}
    dict for {id group} $leaves {
        set x 0.0
        set y 0.0
        foreach member $group {
            set x [expr {$x + [lindex $member 4]}]
            set y [expr {$y + [lindex $member 5]}]
        }
        set count [llength $group]
        set inner {}
        foreach member $group {
            lappend inner [list [restitch::serpentine_key [lindex $member 4] [lindex $member 5]] $member]
        }
        set inner [lsort -index 0 $inner]
        lappend keyed [list [restitch::serpentine_key [expr {$x / $count}] [expr {$y / $count}]] $inner]
    }
    set ordered {}
    foreach entry [lsort -index 0 $keyed] {
        foreach item [lindex $entry 1] {
            lappend ordered [lindex $item 1]
        }
    }
    return $ordered
}

# Each chain keeps its registers, its first register at scan_in and its last at scan_out, whose port paths were
# placed and timed with the first stitch. Only the registers between them are ordered again.
set kept_muxes {}
foreach element $elements {
    set mux [[lindex $element 1] getInst]
    if {[$mux isDoNotTouch]} {
        $mux setDoNotTouch 0
        lappend kept_muxes $mux
    }
}

set old_nets {}
set links 0
set same_leaf 0
foreach members $chains {
    set first [lindex $members 0]
    set last [lindex $members end]
    set ordered [concat [list $first] [restitch::order [lrange $members 1 end-1]] [list $last]]

    foreach member [lrange $ordered 1 end] {
        set scan_input [lindex $member 1]
        set net [$scan_input getNet]
        if {$net ne "NULL"} {
            dict set old_nets [$net getId] $net
        }
        $scan_input disconnect
    }

    set previous $first
    foreach member [lrange $ordered 1 end] {
        set qn [[lindex $previous 0] findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[[lindex $previous 0] getName]_scan_q"]
            $qn connect $net
        }
        [lindex $member 1] connect $net
        incr links
        if {[lindex $previous 3] eq [lindex $member 3]} {
            incr same_leaf
        }
        set previous $member
    }
}

foreach mux $kept_muxes {
    $mux setDoNotTouch 1
}
puts "scan restitch: $same_leaf of $links links within one leaf"

# Buffers that only carried old links, and nets left without pins. The queue holds names, since a net can be
# reached twice and a destroyed one must not be touched again.
set removed 0
set queue {}
foreach net [dict values $old_nets] {
    lappend queue [$net getName]
}
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach inst $drivers {
        if {![restitch::is_buffer $inst]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$input ne "NULL"} {
            lappend queue [$input getName]
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "scan restitch: $removed buffers of old links removed"
