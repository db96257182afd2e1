# Hand-off views of the final layout at one corner: Liberty, and once the LEF and netlist
#
# One session for each corner, since with several corners loaded a view takes the slow clock-to-output.
# The constraints are read without the port driver, which a timing model would count into every arc.

set corner $::env(KL_CORNER)
set out $::env(KL_VIEWS)
set lib_file $out/kalimba_lod_$corner.lib

foreach lib $::env(KL_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics as sign-off extracts them. They are read ahead of the constraints, so that the port delays count
# from the routed tree, and again after them, since a load set once arrivals were asked for is not seen before.
read_spef $::env(KL_SPEF)
set ::sdc_no_driver 1
set ::clock_tree_built 1
source $::env(KL_FUNC_SDC_FILE)
read_spef $::env(KL_SPEF)

write_timing_model -library_name kalimba_lod_$corner $lib_file

# Derates of the constraints
write_sdc $out/derates_$corner.sdc
set text [open $out/derates_$corner.sdc]
set derate {}
while {[gets $text line] >= 0} {
    if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
        dict set derate $side $value
    } elseif {[regexp {^set_timing_derate} $line] && ![regexp {\[get_lib_cells } $line]} {
        error "a derate that the clock-to-output arcs can't take: $line"
    }
}
close $text
file delete $out/derates_$corner.sdc
if {[dict size $derate] != 2} {
    error "the constraints set no early and late derate"
}

# The writer leaves the derates out of the clock-to-output arcs and the clock tree delays, while it counts them in
# the setup and hold checks: at the slow corner hit_ready's latest clock-to-output read 25 ps under flat timing.
# Those paths run through cells and wires with the plain derates alone, so their tables are scaled here. The writer
# gives the early times in the groups that carry an sdf_cond, and the clock tree's in min_clock_tree_path.
proc scaled {line factor} {
    set result ""
    while {[regexp -indices -- {-?[0-9]+(\.[0-9]+)?} $line number]} {
        lassign $number first last
        append result [string range $line 0 $first-1] [format %.2f [expr {[string range $line $first $last] * $factor}]]
        set line [string range $line $last+1 end]
    }
    return $result$line
}
set text [open $lib_file]
set lines [split [read $text] \n]
close $text
set kind ""
set early 0
set factor ""
set tables 0
set result {}
foreach line $lines {
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set kind ""
        set early 0
    }
    regexp {timing_type : (\w+);} $line -> kind
    if {[regexp {^\s*sdf_cond : } $line]} {
        set early 1
    }
    if {$factor ne ""} {
        if {[regexp {^\s*\}\s*$} $line]} {
            set factor ""
        } else {
            set line [scaled $line $factor]
        }
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line] && $kind in {rising_edge falling_edge min_clock_tree_path max_clock_tree_path}} {
        set factor [dict get $derate [expr {$early || $kind eq "min_clock_tree_path" ? "early" : "late"}]]
        incr tables
    }
    lappend result $line
}
if {$tables == 0} {
    error "no clock-to-output table in $lib_file"
}
set text [open $lib_file w]
puts -nonewline $text [join $result \n]
close $text

if {$corner eq "slow"} {
    write_abstract_lef $out/kalimba_lod.lef
    write_verilog $out/kalimba_lod.v
}
