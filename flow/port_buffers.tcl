# Port cells at their pins
#
# Global placement may put a port's buffer anywhere on the straight way between its pin and its loads, since the
# wire length is the same, and on f16 up to 166 um of wire lay between a pin and its first cell. Each port's cell
# (its buffer or inverter, the tie cell of a constant output, or the root buffer of a clock tree) goes to the
# free site nearest its pin and is fixed there. The port's net is kept from repair, so that hold and setup repair
# put their cells behind the port's cell and never between it and the pin. The cell itself may still be resized.
#
# The step runs after the placement's setup repair, and again after the clock tree for the roots. Cells that an
# earlier call fixed stay where they are. Sourced after global placement instead, in eight trials on f16's
# netlist, it left that repair stuck between -101 and -174 ps (+12.9 ps without it), and in both trials that
# went on, the scan restitch failed on a chain that the repair had left too deep.

namespace eval port_buffers {
    variable buffer_master BUFx2_ASAP7_75t_R
    # Sites kept free to the right of each port cell, so that a resize by one or two sizes still fits
    variable spare_sites 2
    # The ECO round sizes clock buffers up to BUFx24, so a root keeps room for that size
    variable root_master BUFx24_ASAP7_75t_L
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock ports: their nets reach the registers until the tree is built
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc port_buffers::is_port_cell {inst} {
    regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]
}

# A cell kept from optimization (the reset synchronizers' scan multiplexers) is released while it moves to the
# new net, and kept again
proc port_buffers::move_iterm {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc port_buffers::insert {block bterm} {
    variable buffer_master
    set net [$bterm getNet]
    set base [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] port_buffer_$base]
    set inner [odb::dbNet_create $block port_buffer_${base}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            port_buffers::move_iterm $iterm $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        $bterm connect $inner
    }
    return $buffer
}

# An output's driver that also has loads inside (the last register of a scan chain) gets a buffer of its own for
# the port, beside it, so that the wire to the pin does not load the inside net. Without it, the 32 registers at
# the ends of the scan chains took up to 180 um of wire on their QN, and their paths missed by up to 77 ps.
proc port_buffers::split {block bterm cell} {
    variable buffer_master
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
        return 0
    }
    set net [$input getNet]
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$driver eq "" || $loads < 2} {
        return 0
    }
    set base [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] port_branch_$base]
    set branch [odb::dbNet_create $block port_branch_${base}_net]
    port_buffers::move_iterm $input $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    return 1
}

# Cell of each port: the one buffer, inverter or tie cell on its net, else a new buffer. A clock port counts once
# its tree is built.
set port_cells {}
set inserted 0
set branches 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port buffers: $name has no net"
    }
    if {[llength [$net getBTerms]] > 1} {
        error "port buffers: $name shares its net with another port"
    }
    set iterms [$net getITerms]
    set single [expr {[llength $iterms] == 1 && [port_buffers::is_port_cell [[lindex $iterms 0] getInst]]}]
    if {$name in $clock_ports && !$single} continue
    if {$single} {
        set cell [[lindex $iterms 0] getInst]
    } else {
        set cell [port_buffers::insert $block $bterm]
        incr inserted
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        incr branches [port_buffers::split $block $bterm $cell]
    }
    set pin [lindex [[$bterm getNet] getITerms] 0]
    lappend port_cells [list $bterm $cell [[$pin getMTerm] getName] [expr {$name in $clock_ports}]]
}
global_connect
puts "port buffers: [llength $port_cells] ports, $inserted buffers added at pins, $branches beside output drivers"

# An input's buffer at its pin drives the whole wire to its registers, which the driver outside drove before, so
# the path is faster and the registers need more hold delay. The regular-threshold x2 buffer gives some of it
# (9,577 hold buffers at the clock tree stage against 11,531 with the placer's super-low-threshold BUFx3, on the
# same placement), and repair sizes it up where setup needs. Buffers that global placement sized up (scan_en's,
# which drives a tree) keep their size.
foreach entry $port_cells {
    lassign $entry bterm cell pin_name is_clock
    if {!$is_clock && [$bterm getIoType] eq "INPUT" && [$cell getPlacementStatus] ne "LOCKED"
        && [regexp {^BUFx[23]_} [[$cell getMaster] getName]]} {
        $cell swapMaster [[ord::get_db] findMaster $port_buffers::buffer_master]
    }
}

# Rows by height, and the sites of each taken by fixed cells and blocks
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list $row [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set heights [lsort -integer [dict keys $rows_at]]
set row_height [expr {[lindex $heights 1] - [lindex $heights 0]}]
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    if {$high - $low != $row_height} {
        error "port buffers: rows are not evenly spaced at [expr {$low / double($dbu)}] um"
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set first_row [lindex $heights 0]
set last_row [expr {[llength $heights] - 1}]

proc port_buffers::row_index {y first_row row_height last_row} {
    expr {min(max(int(floor(double($y - $first_row) / $row_height)), 0), $last_row)}
}

set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set low [port_buffers::row_index [$box yMin] $first_row $row_height $last_row]
    set high [port_buffers::row_index [expr {[$box yMax] - 1}] $first_row $row_height $last_row]
    for {set index $low} {$index <= $high} {incr index} {
        dict lappend taken [lindex $heights $index] [list [$box xMin] [$box xMax]]
    }
}

# Origin in one row nearest to a point, for a cell of the given width whose pin lies offset_x from its origin
proc port_buffers::row_place {segments spans width offset_x x} {
    set best {}
    foreach segment $segments {
        lassign $segment row start end site
        set edges [list $start]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$high <= $start || $low >= $end} continue
            lappend edges $low $high
        }
        lappend edges $end
        foreach {low high} $edges {
            set first [expr {$start + (($low - $start + $site - 1) / $site) * $site}]
            set last [expr {$start + (($high - $width - $start) / $site) * $site}]
            if {$last < $first} continue
            set want [expr {$start + round(double($x - $offset_x - $start) / $site) * $site}]
            set origin [expr {min(max($want, $first), $last)}]
            set distance [expr {abs($origin + $offset_x - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $origin $row]
            }
        }
    }
    return $best
}

proc port_buffers::pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each port cell to the free site nearest its pin, ports taken in order along the edges
set ordered {}
foreach entry $port_cells {
    if {[[lindex $entry 1] getPlacementStatus] eq "LOCKED"} continue
    lassign [port_buffers::pin_centre [lindex $entry 0]] x y
    lappend ordered [list [expr {$x + $y}] {*}$entry]
}

set worst 0
set worst_port {}
foreach entry [lsort -integer -index 0 $ordered] {
    lassign $entry key bterm cell pin_name is_clock
    lassign [port_buffers::pin_centre $bterm] pin_x pin_y
    set master [$cell getMaster]
    set width [$master getWidth]
    if {$is_clock} {
        set width [expr {max($width, [[[ord::get_db] findMaster $port_buffers::root_master] getWidth])}]
    }
    set reserve [expr {$width + $port_buffers::spare_sites * $site_width}]
    set pin_box [[$master findMTerm $pin_name] getBBox]
    set offset_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set offset_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Rows outwards from the pin's height, until a row is farther than the best place found
    set nearest [port_buffers::row_index [expr {$pin_y - $row_height / 2}] $first_row $row_height $last_row]
    set best {}
    set below $nearest
    set above [expr {$nearest + 1}]
    while {$below >= 0 || $above < [llength $heights]} {
        set candidates {}
        if {$below >= 0} {
            lappend candidates [lindex $heights $below]
        }
        if {$above < [llength $heights]} {
            lappend candidates [lindex $heights $above]
        }
        set closest [tcl::mathfunc::min {*}[lmap y $candidates {expr {max(0, $y - $pin_y, $pin_y - $y - $row_height)}}]]
        if {$best ne "" && $closest >= [lindex $best 0]} break
        foreach y $candidates {
            set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
            set place [port_buffers::row_place [dict get $rows_at $y] $spans $reserve $offset_x $pin_x]
            if {$place eq ""} continue
            lassign $place along origin row
            set orient [$row getOrient]
            set pin_offset [expr {$orient eq "MX" ? $row_height - $offset_y : $offset_y}]
            set distance [expr {$along + abs($y + $pin_offset - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $origin $y $orient]
            }
        }
        incr below -1
        incr above
    }
    if {$best eq ""} {
        error "port buffers: no free site for [$cell getName] of [$bterm getName]"
    }

    lassign $best distance origin y orient
    $cell setOrient $orient
    $cell setLocation $origin $y
    $cell setPlacementStatus LOCKED
    dict lappend taken $y [list $origin [expr {$origin + $reserve}]]
    [$bterm getNet] setDoNotTouch 1
    if {$distance > $worst} {
        set worst $distance
        set worst_port [$bterm getName]
    }
}
puts [format "port buffers: %d cells fixed at their pins, the farthest %.2f um from its pin (%s)" \
          [llength $ordered] [expr {$worst / double($dbu)}] $worst_port]
