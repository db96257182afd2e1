# Spare-cell groups on a regular grid over the standard-cell area
#
# Groups hold no flip-flops: a spare flop with its clock and data tied would be an unclocked register off the scan
# chains, which the scan, timing and equivalence checks reject. The cells and their tie nets are dont_touch, so
# that repair, resizing and buffer removal keep them, and stay movable, so that detailed placement legalizes them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents, west to east, the tie cell in the middle. The kit has no multiplexer cell, so the 2:1
# multiplexer is an AO22 with an inverter of its own for the select.
set spare_kinds {
    inv INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    mux_select INVx1_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
}
set group_width 0
foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no cell $master_name in the libraries"
    }
    incr group_width [$master getWidth]
}

if {[llength [get_cells -quiet spare_*]]} {
    error "spare cells: the design already holds [llength [get_cells -quiet spare_*]] cells named spare_*"
}

# Keep-outs: SRAMs with their halos, placement blockages, and the register regions
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Grid over the core, one group at each point whose row has room for the whole group. The floorplan cuts the rows
# at the SRAMs' halo, so a group on one row is clear of them. The pitch is 300 sites by 60 rows.
set pitch [expr {round(16.2 * $dbu)}]
set core [$block getCoreArea]
set rows [$block getRows]
set groups 0
set gates 0
set ties 0
for {set grid_row 0} {[$core yMin] + $grid_row * $pitch + $pitch / 2 < [$core yMax]} {incr grid_row} {
    set y [expr {[$core yMin] + $grid_row * $pitch + $pitch / 2}]
    for {set grid_column 0} {[$core xMin] + $grid_column * $pitch + $pitch / 2 < [$core xMax]} {incr grid_column} {
        set x [expr {[$core xMin] + $grid_column * $pitch + $pitch / 2}]

        # Room on the row under the point, the group sliding along it by at most a quarter of the pitch
        set place {}
        set best_shift [expr {$pitch / 4 + 1}]
        foreach row $rows {
            set box [$row getBBox]
            if {$y < [$box yMin] || $y >= [$box yMax] || [$box dx] < $group_width} continue
            set site_width [[$row getSite] getWidth]
            lassign [$row getOrigin] origin_x origin_y
            set left [expr {$origin_x + (($x - $group_width / 2 - $origin_x) / $site_width) * $site_width}]
            set left [expr {min(max($left, [$box xMin]), [$box xMax] - $group_width)}]
            set shift [expr {abs($left + $group_width / 2 - $x)}]
            if {$shift < $best_shift} {
                set best_shift $shift
                set place [list $left [$box yMin] [$box yMax] [$row getOrient]]
            }
        }
        if {![llength $place]} continue
        lassign $place left bottom top orient

        set clear 1
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$left < $x1 && $x0 < $left + $group_width && $bottom < $y1 && $y0 < $top} {
                set clear 0
                break
            }
        }
        if {!$clear} continue

        # The group, side by side on its row, every input on the tie cell's net. The net's name differs from
        # every instance's, since a Verilog module keeps nets and instances in one name space.
        set prefix spare_${grid_row}_${grid_column}
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        foreach {kind master_name} $spare_kinds {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
                    $iterm connect $tie_net
                }
            }
            if {$kind eq "tie"} {
                incr ties
            } else {
                incr gates
            }
        }
        incr groups
    }
}
if {!$groups} {
    error "spare cells: no grid point of the core has room for a group"
}

global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts [format "spare cells: %d groups on a %.2f um grid, %d gates and %d tie cells, grid of %d rows by %d columns" \
    $groups [expr {double($pitch) / $dbu}] $gates $ties $grid_row $grid_column]
