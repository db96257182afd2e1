# Pin sides by interface
#
# West: hit link, and the pass-through's inputs in the lowest part of the edge. East: intersection link,
# and the pass-through's outputs in the lowest part. North: L1. South: register port, clocks, resets and
# scan, with clk at the middle of the edge.

source $::env(FLOORPLAN_TCL_DATA)

lassign $::floorplan(die) die_x0 die_y0 die_x1 die_y1
set low [expr {$die_y0 + $::floorplan(pass_through_span)}]
# M5 tracks run at 0.012 + 0.048 k um, and a pin off them breaks the router's on-grid rule
proc on_m5_track {x} {
    expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}
}
set middle [on_m5_track [expr {($die_x0 + $die_x1) / 2.0}]]

# Clock entry
place_pin -pin_name clk -layer M5 -location [list $middle [expr {$die_y0 + 0.1}]] -pin_size {0.024 0.2}
place_pin -pin_name cfg_clk -layer M5 -location [list [on_m5_track [expr {$middle + 4.8}]] [expr {$die_y0 + 0.1}]] -pin_size {0.024 0.2}

# West edge
set_io_pin_constraint -region left:$die_y0-$low -pin_names {node_in_valid node_in_data*}
set_io_pin_constraint -region left:$low-$die_y1 -pin_names {hit_valid hit_ready hit_data*}

# East edge
set_io_pin_constraint -region right:$die_y0-$low -pin_names {node_out_valid node_out_data*}
set_io_pin_constraint -region right:$low-$die_y1 -pin_names {isect_valid isect_ready isect_data*}

# North edge
set_io_pin_constraint -region top:* -pin_names {l1_req_valid l1_req_ready l1_req_addr* l1_req_id*
    l1_rsp_valid l1_rsp_ready l1_rsp_id* l1_rsp_last l1_rsp_data*}

# The staging SRAMs lie flush with the north edge, so a pin above one has no site for its port cell nearer than
# the SRAM's side, up to 18 um away. The edge above each SRAM and its 2 um keep-out, and half a micron more, is
# left out of pin placement.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]
set keep_out 2.5
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $core_top - $dbu} continue
    lappend spans [list [expr {[$box xMin] / double($dbu) - $keep_out}] [expr {[$box xMax] / double($dbu) + $keep_out}]]
}
if {[llength $spans] != 8} {
    error "pins: [llength $spans] SRAMs at the north edge, 8 expected"
}
set merged {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
        lappend merged [list $low $high]
    }
}
foreach span $merged {
    lassign $span low high
    append ::env(PLACE_PINS_ARGS) [format " -exclude top:%.3f-%.3f" $low $high]
}
puts "pins: north edge above the staging SRAMs left out: $merged"

# South edge
set_io_pin_constraint -region bottom:* -pin_names {rst_n cfg_rst_n scan_en test_mode scan_in* scan_out*
    reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}
