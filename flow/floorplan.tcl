# Floorplan additions: scan flops in place of the plain ones, and the pass-through stages held near their pins
source $::env(FLOORPLAN_TCL_DATA)
source $::env(FLOW_DIR)/scan_swap.tcl

# Registers whose names match a pattern are kept inside a box (um); their logic follows them
proc keep_registers_in {name patterns box} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set members {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                lappend members $inst
                break
            }
        }
    }
    if {![llength $members]} {
        error "floorplan: no register matches $patterns for the region $name"
    }
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: %d registers of %s held in %.1f %.1f %.1f %.1f" [llength $members] $name $x0 $y0 $x1 $y1]
}

lassign $::floorplan(core) core_x0 core_y0 core_x1 core_y1
set east_edge [expr {$core_x1 - $::floorplan(east_column)}]
set south_top [expr {$::floorplan(cache_y) - 2.0}]

set west_edge [expr {$core_x0 + $::floorplan(west_column)}]

# Output register next to the intersection pins, in a strip narrow enough to leave the rest of the east column
# to the placer, since a region is a fence
keep_registers_in packer_output {u_packer.g_output_beat* u_packer.isect_valid*} \
    [list [expr {$core_x1 - 8.0}] [expr {$::floorplan(pass_through_span) + 2.0}] $core_x1 $core_y1]

# Pass-through stages in the south band, stage A under the west column and stage B under the east column, each
# next to its pins
keep_registers_in node_stage_a {u_node_pipe.*data_a* u_node_pipe.valid_a*} [list $core_x0 $core_y0 $west_edge $south_top]
keep_registers_in node_stage_b {u_node_pipe.*data_b* u_node_pipe.node_out_valid*} [list $east_edge $core_y0 $core_x1 $south_top]
