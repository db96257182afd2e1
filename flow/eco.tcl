# ECO round on the final database: edits, then repair of timing and limits on extracted parasitics, each
# round routed and judged before it is kept
#
# KL_ECO_EDITS names scripts of edits (cells added, resized or rewired); their nets lose their wires and are
# routed again, the rest stay. The result is the filled database of the ECO's own flow variant
# (KL_ECO_RESULTS), whose final report, netlist, parasitics and GDS the flow then writes as for any layout.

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

remove_fillers

# Edits, legalized, with the wires of their nets routed again
if {[info exists ::env(KL_ECO_EDITS)] && $::env(KL_ECO_EDITS) ne ""} {
    set signatures_before [net_signatures $block]
    global_route -start_incremental
    foreach edits $::env(KL_ECO_EDITS) {
        source $edits
    }
    detailed_placement
    check_placement -verbose

    set touched 0
    set signatures_after [net_signatures $block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getWire] eq "NULL"} continue
        if {![dict exists $signatures_after $name] || ![dict exists $signatures_before $name] ||
            [dict get $signatures_after $name] ne [dict get $signatures_before $name]} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "eco: $touched routed nets touched"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
}

# Port budgets against the edited tree: the repair that follows picks the reference register again
# (flow/port_reference.tcl)

# Timing and limits on extracted parasitics, as after the flow's detailed route, with the ECO's setup margin
set ::env(KL_SETUP_MARGIN) $::env(KL_ECO_SETUP_MARGIN)
source $::env(POST_DETAIL_ROUTE_TCL)

# Port slack as the round leaves it
source $::env(FLOW_DIR)/port_slack.tcl
puts [join [port_slack_lines eco {slow fast}] "\n"]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(KL_ECO_RESULTS)
orfs_write_db $::env(KL_ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(KL_ECO_RESULTS)/6_1_fill.sdc
