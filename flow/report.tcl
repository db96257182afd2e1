# Figures of a saved stage: slack at both corners, cells by threshold, area, and the worst paths
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(KL_STAGE)
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics {*}$::env(KL_EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}

set out [open $::env(KL_REPORT) w]
puts $out "stage $stage"
puts $out "parasitics [expr {$routed ? {extracted} : {placement estimate}}]"

# Slack
foreach corner {slow fast} {
    puts $out [format "setup_wns_%s %.1f" $corner [worst_slack -corner $corner -max]]
    puts $out [format "setup_tns_%s %.1f" $corner [total_negative_slack -corner $corner -max]]
    puts $out [format "hold_wns_%s %.1f" $corner [worst_slack -corner $corner -min]]
    puts $out [format "hold_tns_%s %.1f" $corner [total_negative_slack -corner $corner -min]]
}

# Cells by threshold flavor, physical cells aside
set cells 0
set area 0.0
array set flavor {L 0 R 0 SL 0}
set flops 0
set buffers 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        incr flavor($vt)
    }
    if {[regexp {^(SDFH|DFF)} $name]} {
        incr flops
    }
    if {[regexp {^BUF} $name]} {
        incr buffers
    }
}
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.0f" $area]
puts $out "flops $flops"
puts $out "buffers $buffers"
foreach vt {L R SL} {
    puts $out [format "cells_%sVT %d (%.1f%%)" $vt $flavor($vt) [expr {100.0 * $flavor($vt) / max($cells, 1)}]]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]

# Endpoints without a constraint and registers without a clock
# Scan enable pins, chain heads and scan outputs are left out: the flow bounds scan_en by a delay from an
# unclocked port, and scan_in and scan_out are false paths in functional mode, all of which the timer lists as
# unconstrained.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
set count 0
set scan_pins 0
foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    if {[string match */SE $name] || [string match */SI $name] || [string match scan_out* $name]} {
        incr scan_pins
    } else {
        incr count
    }
}
puts $out "unconstrained_endpoints $count"
puts $out "unconstrained_scan_pins $scan_pins"

# Supply pins left open
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
puts $out "open_supply_pins $open_supply"

# Macros outside the core or on top of each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal
        continue
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            incr illegal
            break
        }
    }
}
puts $out "macros [llength $macros]"
puts $out "illegal_macros $illegal"

# Signal nets with two or more pins and no wire, once the design is routed
if {$routed} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts $out "unrouted_nets $unrouted"
}
close $out

# Worst paths, for triage
set paths $::env(KL_REPORT).paths
file delete -force $paths
foreach corner {slow fast} delay {max min} {
    report_checks -corner $corner -path_delay $delay -group_path_count 200 -format end \
        -fields {} >> $paths
}
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 >> $paths
report_checks -corner fast -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $paths
