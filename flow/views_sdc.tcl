# Hand-off constraints of one mode: the mode's constraints as the final layout's timing evaluates them, written as
# plain SDC with the reasons of their exceptions

set mode_sdc [file normalize $::env(KL_MODE_SDC)]
set constraints_dir [file dirname $mode_sdc]
set out $::env(KL_HANDOFF_SDC)

# Layout with every corner loaded, so that each reference pin suits them all
foreach lef $::env(KL_LEFS) {
    read_lef $lef
}
define_corners slow typical fast
foreach corner {slow typical fast} {
    foreach lib $::env(KL_LIB_FILES_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(KL_DEF)
read_spef $::env(KL_SPEF)
set ::clock_tree_built 1

# Bus widths, so that a whole bus is written as NAME[*]
set bus_width {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
        dict incr bus_width $bus
    }
}

# Objects back into the commands that find them by name
proc spell {argument} {
    set pattern {^_[0-9a-f]+_p_([A-Za-z]+)$}
    if {[llength $argument] == 0 || [lsearch -not -regexp $argument $pattern] >= 0} {
        return [list $argument]
    }
    set names {}
    foreach object $argument {
        regexp $pattern $object -> type
        switch $type {
            Port { set name [get_full_name $object] }
            Pin { set name [get_full_name $object] }
            Net { set name [get_full_name $object] }
            Instance { set name [get_full_name $object] }
            Clock { set name [get_name $object] }
            LibertyCell { set name */[get_name $object] }
            default { error "no name for an object of type $type" }
        }
        dict lappend names $type $name
    }
    set finders {Port get_ports Pin get_pins Net get_nets Instance get_cells Clock get_clocks LibertyCell get_lib_cells}
    set found {}
    dict for {type list} $names {
        set list [lsort -dictionary -unique $list]
        if {$type eq "Port"} {
            set bits {}
            foreach name $list {
                if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
                    dict incr bits $bus
                }
            }
            set list [lsort -dictionary -unique [lmap name $list {
                if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [dict get $bits $bus] == [dict get $::bus_width $bus]} {
                    set name $bus\[*\]
                }
                set name
            }]]
        }
        if {[lsearch -regexp $list {[\s{}]}] >= 0} {
            error "a name holds a space or a brace: $list"
        }
        lappend found "\[[dict get $finders $type] {[join $list]}\]"
    }
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    return "\[list [join $found]\]"
}

# The comment lines right above a line of a constraints file
proc comment_above {file line} {
    if {![info exists ::lines($file)]} {
        set text [open $file]
        set ::lines($file) [split [read $text] \n]
        close $text
    }
    set comment {}
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        set above [string trim [lindex $::lines($file) $at]]
        if {![string match #* $above]} {
            break
        }
        set comment [linsert $comment 0 $above]
    }
    return $comment
}

# Each constraint command from a constraints file is written out as it runs, with the comment above its line.
# An exception without one stops the run. A command missing from the list below would be left out of the file,
# which check-handoff-sdc shows, as it compares the constraints as read with those that sign-off read.
set exceptions {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
                set_clock_groups}
set written {}
set last_site {"" 0}
proc record {command real args} {
    set frame [info frame -1]
    if {[dict get $frame type] ne "source" || [file dirname [file normalize [dict get $frame file]]] ne $::constraints_dir} {
        error "$command is called from outside the constraints files: $frame"
    }
    set file [file normalize [dict get $frame file]]
    set line [dict get $frame line]
    set comment [comment_above $file $line]
    if {$command in $::exceptions && ![llength $comment]} {
        error "$file:$line: $command has no reason in a comment above it"
    }
    lassign $::last_site last_file last_line
    if {[llength $comment] && [list $file $line] ne $::last_site} {
        lappend ::written "" {*}$comment
    } elseif {$file ne $last_file || $line > $last_line + 1} {
        lappend ::written ""
    }
    set ::last_site [list $file $line]
    set call $command
    foreach argument $args {
        append call " " [spell $argument]
    }
    lappend ::written $call

    # The timer reads its callers' frames as lists, which a bracket in this line would break.
    set call [linsert $args 0 $real]
    uplevel 1 $call
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_clock_groups set_case_analysis set_timing_derate set_driving_cell set_load
                 set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout} {
    set real [namespace origin ::$command]
    rename ::$command {}
    interp alias {} ::$command {} record $command $real
}

source $mode_sdc

# File: marker, title from the mode's own first line, the calls
set text [open $mode_sdc]
gets $text title
close $text
set file [open $out w]
puts $file "# Generated by make views from commit $::env(KL_VIEWS_COMMIT)"
puts $file "$title (ps, fF)"
puts $file "# Port delays count from the clock pin of the register nearest the mean clock arrival of its clock's"
puts $file "# registers at every corner of this layout."
puts $file [join $written \n]
close $file
