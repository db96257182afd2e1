# Clock trees of the final layout at one corner and mode, in OpenSTA, with the inputs in CHECK_* variables

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc fail_now {message} {
    puts "check-clock-tree: FAIL $message"
    exit 1
}

proc number {value what} {
    if {![string is double -strict $value] || $value > 1e20 || $value < -1e20} {
        error "no $what"
    }
    return $value
}

proc pin_name {pin} {
    get_property $pin lib_pin_name
}

proc cell_of {pin} {
    get_property [get_cells -of_objects $pin] ref_name
}

# Cells a tree or a port path passes through unchanged
proc is_repeater {ref} {
    regexp {^(BUF|HB\d|INV|CKINV|CKBUF)} $ref
}

# Net on a port. Port nets of a written netlist carry the port's name.
proc port_net {port} {
    get_nets -quiet [get_full_name $port]
}

# Pins of the clock tree below one clock port, and its sinks
proc tree_of {port} {
    set pins [list [sta::get_port_pin $port]]
    set sinks {}
    set frontier [list [port_net $port]]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins $load
            set ref [cell_of $load]
            set through [expr {([is_repeater $ref] && [pin_name $load] eq "A") ||
                               ([string match ICG* $ref] && [pin_name $load] eq "CLK")}]
            if {$through} {
                foreach out [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                    lappend pins $out
                    lappend frontier [get_nets -quiet -of_objects $out]
                }
            } else {
                lappend sinks $load
            }
        }
    }
    list $pins $sinks
}

# Registers whose data input is fed from an input port through repeaters (and the scan multiplexer of the
# registers with a reset), or whose output reaches an output port through repeaters
proc registers_at {port} {
    set found {}
    set net [port_net $port]
    if {$net eq ""} {
        return {}
    }
    if {[get_property $port direction] eq "input"} {
        set frontier [list $net]
        set seen {}
        while {[llength $frontier]} {
            set net [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set ref [get_property $cell ref_name]
                set pin [pin_name $load]
                if {([is_repeater $ref] && $pin eq "A") ||
                    ([string match *_scan_mux [get_full_name $cell]] && $pin eq "B2")} {
                    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend frontier [get_nets -of_objects $out]
                    }
                } elseif {[regexp {^(SDF|DFF)} $ref] && $pin eq "D"} {
                    lappend found $cell
                }
            }
        }
    } else {
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set ref [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF)} $ref]} {
                lappend found $cell
                break
            }
            if {![is_repeater $ref]} {
                break
            }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    return $found
}

# Inputs, and the two limits: the spread of the port registers' arrivals around their mean, and the slew limit
# that applies where the constraints set no clock-path limit
if {[catch {
    set netlist [setting CHECK_NETLIST]
    set spef [setting CHECK_SPEF]
    set sdc [setting CHECK_SDC]
    set libs [setting CHECK_LIBS]
    set corner [setting CHECK_CORNER]
    set mode [setting CHECK_MODE]
    set report_path [setting CHECK_REPORT]
    set spread_limit [setting CHECK_PORT_SPREAD_PS 30]
    set kit_slew [setting CHECK_KIT_SLEW_PS]
    set top [setting CHECK_TOP kalimba_lod]
} message]} {
    fail_now $message
}
foreach path [concat [list $netlist $spef $sdc] $libs] {
    if {![file readable $path]} {
        fail_now "missing input $path"
    }
}

set started [clock seconds]
set lines {}
set failures {}

if {[catch {
    # Design, constraints of the mode with the tree built, and the extracted parasitics
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $spef
    with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach word [regsub -all {[\s,]+} $unannotated " "] {
        dict set bare $word 1
    }
    set unannotated_file [file rootname $report_path].unannotated
    set text [open $unannotated_file w]
    puts $text $unannotated
    close $text
    lappend lines "parasitics: [string trimright [lindex [split [string trim $unannotated] \n] 0] .], none may be on a tree"

    # Slew limit on clock paths from the constraints, as the timer holds them, or the kit's
    set written [file join [file dirname $report_path] [file rootname [file tail $report_path]].sdc]
    write_sdc $written
    set limits {}
    set held_enables 0
    set text [open $written]
    while {[gets $text line] >= 0} {
        if {[string match "set_max_transition *-clock_path*" $line]} {
            if {![regexp {\s(\d+(?:\.\d*)?)\s} $line -> value]} {
                error "cannot read the limit in: $line"
            }
            lappend limits $value
        }
        if {[regexp {^set_case_analysis\s+1\s+\[get_ports \{?scan_en\}?\]} $line]} {
            set held_enables 1
        }
    }
    close $text
    if {[llength $limits]} {
        set slew_limit [format %g [tcl::mathfunc::min {*}$limits]]
        set limit_source "the constraints' clock-path limit"
    } else {
        set slew_limit $kit_slew
        set limit_source "the kit's clock-pin limit (the constraints set no clock-path limit)"
    }
    lappend lines "slew limit $slew_limit ps: $limit_source"

    # Port registers, by the port they sit at
    set port_registers {}
    foreach port [get_ports *] {
        foreach cell [registers_at $port] {
            dict set port_registers [get_full_name $cell] $cell
        }
    }

    # Trees, and the slew at every pin of each, under the mode's own constraints
    set trees {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set sources [get_property $clock sources]
        if {[llength $sources] != 1} {
            error "clock $clock_name has [llength $sources] sources"
        }
        lassign [tree_of [get_ports [get_full_name [lindex $sources 0]]]] pins sinks
        if {[llength $sinks] == 0} {
            error "clock $clock_name reaches no sink"
        }
        dict set trees $clock_name [list $pins $sinks]

        # Every net of the tree carries extracted parasitics
        set missing {}
        foreach pin $pins {
            if {[get_property $pin direction] eq "input" && [get_cells -quiet -of_objects $pin] ne ""} {
                continue
            }
            if {[dict exists $bare [get_full_name $pin]]} {
                lappend missing [get_full_name $pin]
            }
        }
        if {[llength $missing]} {
            lappend failures "$clock_name: [llength $missing] tree nets without parasitics, driven by [lrange $missing 0 3]"
        }

        set worst_slew -1
        set worst_pin ""
        set over 0
        foreach pin $pins {
            set slew [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $slew_limit} {
                incr over
                if {$over <= 10} {
                    lappend failures [format "%s: slew %.1f ps at %s over %s ps" $clock_name $slew \
                                          [get_full_name $pin] $slew_limit]
                }
            }
        }
        if {$over > 10} {
            lappend failures "$clock_name: [expr {$over - 10}] more pins over the slew limit"
        }
        lappend lines [format "%s: %d tree pins, %d over the slew limit, worst slew %.1f ps at %s" \
                           $clock_name [llength $pins] $over $worst_slew $worst_pin]
    }

    # The timer passes no rising edge through a clock gate whose SE is held at 1, so the shift mode's case
    # analysis on scan_en is lifted for the arrivals. scan_en meets the trees only at those SE pins, and the
    # gates' clock arcs do not depend on it.
    if {$held_enables} {
        unset_case_analysis [get_ports scan_en]
        lappend lines "arrivals with the case analysis on scan_en lifted, as the timer stops the clock at gates held open"
    }

    dict for {clock_name tree} $trees {
        lassign $tree pins sinks

        # Insertion delay at every sink, the late arrival of the rising edge
        set arrivals {}
        set port_arrivals {}
        foreach sink $sinks {
            set arrival [number [get_property $sink arrival_max_rise] "clock arrival at [get_full_name $sink]"]
            lappend arrivals $arrival
            set cell_name [get_full_name [get_cells -of_objects $sink]]
            if {[dict exists $port_registers $cell_name] && [pin_name $sink] eq "CLK"} {
                dict set port_arrivals $cell_name $arrival
            }
        }
        set count [llength $arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        lappend lines [format "%s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
                           $clock_name $count $earliest $latest [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
                           [expr {$latest - $earliest}]]

        # Port registers against their mean
        if {[dict size $port_arrivals] == 0} {
            error "clock $clock_name has no port register"
        }
        set values [dict values $port_arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst_gap 0
        set worst_register ""
        set outside 0
        dict for {name arrival} $port_arrivals {
            set gap [expr {abs($arrival - $mean)}]
            if {$gap > $worst_gap} {
                set worst_gap $gap
                set worst_register $name
            }
            if {$gap > $spread_limit} {
                incr outside
                if {$outside <= 10} {
                    lappend failures [format "%s: port register %s at %.1f ps, %+.1f ps from the mean %.1f" \
                                          $clock_name $name $arrival [expr {$arrival - $mean}] $mean]
                }
            }
        }
        if {$outside > 10} {
            lappend failures "$clock_name: [expr {$outside - 10}] more port registers outside $spread_limit ps"
        }
        lappend lines [format "%s: %d port registers, arrival %.1f to %.1f ps, mean %.1f, furthest %.1f ps from it (%s)" \
                           $clock_name [llength $values] [tcl::mathfunc::min {*}$values] \
                           [tcl::mathfunc::max {*}$values] $mean $worst_gap $worst_register]
    }
} message]} {
    fail_now "$mode $corner: $message"
}

set report [open $report_path w]
puts $report "clock trees, mode $mode, corner $corner ([expr {[clock seconds] - $started}] s)"
foreach line $lines {
    puts $report $line
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
foreach line $lines {
    puts "$mode $corner: $line"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $mode $corner: $failure"
    }
    puts "check-clock-tree: FAIL $mode $corner, [llength $failures] faults"
    exit 1
}
puts "check-clock-tree: $mode $corner pass"
exit 0
