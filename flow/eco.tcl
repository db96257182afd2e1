# ECO round on the final database: edits, timing repair, legalization and a route of the touched nets
#
# KL_ECO_EDITS names a script of edits (cells added, resized or rewired); without one the round only
# repairs timing. Nets whose pins changed or moved lose their wires and are routed again; the rest stay.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Parasitics of the routed design
extract_parasitics -ext_model_file $::env(RCX_RULES)
set before [net_signatures $block]

remove_fillers
global_route -start_incremental

if {[info exists ::env(KL_ECO_EDITS)] && $::env(KL_ECO_EDITS) ne ""} {
    source $::env(KL_ECO_EDITS)
}
repair_design
repair_timing -setup_margin 5 -hold_margin $::env(KL_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Touched nets lose their wires
set touched 0
set after [net_signatures $block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL"} continue
    if {![dict exists $after $name] || ![dict exists $before $name] ||
        [dict get $after $name] ne [dict get $before $name]} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: $touched routed nets touched"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v
