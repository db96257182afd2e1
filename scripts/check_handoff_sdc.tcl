# Hand-off constraints of one mode at one corner in a fresh OpenSTA session, against sign-off's port slacks

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc fail {message} {
    puts "check-handoff-sdc: FAIL $message"
    exit 1
}

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set libs [setting CHECK_LIBS]
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set signoff [setting CHECK_SIGNOFF]
set report_path [setting CHECK_REPORT]
set paths_path [setting CHECK_PATHS]
set tolerance [setting CHECK_TOLERANCE_PS]
foreach path [concat $libs [list $netlist $spef $sdc $signoff/sta.tsv $signoff/effective.sdc]] {
    if {![file readable $path]} {
        fail "$mode $corner: missing input $path"
    }
}
set failures {}

# Design
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design kalimba_lod

# Constraints, with every message of the reader kept
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
if {$read_error} {
    fail "$mode $corner: reading $sdc stopped: $message"
}
foreach line [split $said \n] {
    if {[string trim $line] ne ""} {
        lappend failures "reading the constraints: [string trim $line]"
    }
}

# Parasitics: every net that they name is in the netlist, and each net with a driver and a load has them
sta::redirect_string_begin
set read_error [catch {read_spef $spef} message]
set said [sta::redirect_string_end]
if {$read_error} {
    fail "$mode $corner: reading $spef stopped: $message"
}
foreach line [lrange [split [string trim $said] \n] 0 9] {
    if {$line ne ""} {
        lappend failures "reading the parasitics: $line"
    }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set text [open [file rootname $report_path].unannotated w]
puts $text $annotation
close $text
if {[regexp -all {Found \d+ } $annotation] != 2} {
    fail "$mode $corner: cannot read the parasitics report: [string range $annotation 0 200]"
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend failures "parasitics: no pin or port named $name"
        continue
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr unannotated
        if {$unannotated <= 10} {
            lappend failures "parasitics: net [get_full_name $net] has loads but no parasitics"
        }
    }
}
if {$unannotated > 10} {
    lappend failures "parasitics: [expr {$unannotated - 10}] more loaded nets without them"
}

# Constraints as the timer holds them, against those that sign-off read, but for the reference pins, which
# sign-off picks at each corner alone
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 [file rootname $report_path].effective.sdc
set_cmd_units -time ps -capacitance fF -resistance kohm
set reference_pin {-reference_pin \[get_pins \{[^\}]*\}\]}
foreach side {handoff signoff} file [list [file rootname $report_path].effective.sdc $signoff/effective.sdc] {
    set text [open $file]
    set held($side) [regsub -all -- $reference_pin [read $text] {-reference_pin PIN}]
    close $text
}
set text [open [file rootname $report_path].effective.sdc]
set our_reference {}
set delay_line {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]$}
foreach {- clock pin port} [regexp -all -inline -line $delay_line [read $text]] {
    dict set our_reference $port [list $clock $pin]
}
close $text

# Commands, with their continued lines joined
proc commands {text} {
    set commands {}
    set command ""
    set number 0
    foreach line [split $text \n] {
        incr number
        if {$command eq ""} {
            set first $number
        }
        append command " " [string trim $line]
        if {[string index $command end] eq "\\"} {
            set command [string range $command 0 end-1]
            continue
        }
        set command [regsub -all {\s+} [string trim $command] " "]
        if {$command ne "" && ![string match #* $command]} {
            lappend commands [list $first $command]
        }
        set command ""
    }
    return $commands
}

# The timer writes some commands in no fixed order (the SRAMs' derates), so each side's commands are compared as a
# multiset. That holds while each setting is written once. Two commands that differ only in their values set one
# thing, and the later one wins, so a second one fails the check.
foreach side {handoff signoff} name {hand-off sign-off} {
    set lines($side) {}
    set settings {}
    foreach entry [commands $held($side)] {
        lassign $entry number command
        dict lappend lines($side) $command $number
        set setting [regsub -all {(^| )-?[0-9.]+(e[-+]?[0-9]+)?(?= |$)} $command {\1#}]
        if {[dict exists $settings $setting]} {
            lappend failures "$name constraints set one thing twice, at lines [dict get $settings $setting] and $number:\
                '$command'"
        }
        dict set settings $setting $number
    }
}
foreach side {handoff signoff} other {signoff handoff} {
    set only($side) {}
    dict for {command numbers} $lines($side) {
        set matched [expr {[dict exists $lines($other) $command] ? [llength [dict get $lines($other) $command]] : 0}]
        foreach number [lrange $numbers $matched end] {
            lappend only($side) [list $number $command]
        }
    }
    set only($side) [lsort -integer -index 0 $only($side)]
}
if {[llength $only(handoff)] || [llength $only(signoff)]} {
    lappend failures "constraints differ from sign-off's, unmatched lines: [llength $only(handoff)] of the\
        hand-off's, [llength $only(signoff)] of sign-off's"
    set shown 0
    for {set at 0} {$shown < 5 && $at < max([llength $only(handoff)], [llength $only(signoff)])} {incr at} {
        foreach side {handoff signoff} name {hand-off sign-off} {
            if {$shown < 5 && $at < [llength $only($side)]} {
                lassign [lindex $only($side) $at] number command
                lappend failures "only in the $name constraints, line $number: '$command'"
                incr shown
            }
        }
    }
}

# Interfaces: name, direction, ports
set interfaces {
    {hit link} in {hit_valid hit_data[*]}
    {hit link} out {hit_ready}
    {pass-through} in {node_in_valid node_in_data[*]}
    {pass-through} out {node_out_valid node_out_data[*]}
    {intersection link} out {isect_valid isect_data[*]}
    {intersection ready} in {isect_ready}
    {L1 request and return} in {l1_req_ready l1_rsp_valid l1_rsp_id[*] l1_rsp_last l1_rsp_data[*]}
    {L1 request and return} out {l1_req_valid l1_req_addr[*] l1_req_id[*] l1_rsp_ready}
    {register port} in {reg_req reg_write reg_addr[*] reg_wdata[*]}
    {register port} out {reg_ack reg_rdata[*]}
    {scan} in {scan_in[*]}
    {scan} out {scan_out[*]}
    {resets} in {rst_n cfg_rst_n}
    {scan enable and test mode} held {scan_en test_mode}
}
set member {}
foreach {name direction patterns} $interfaces {
    foreach port [get_ports $patterns] {
        dict set member [get_full_name $port] [list $name $direction]
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports *] {
    if {![dict exists $member [get_full_name $port]] && [get_full_name $port] ni $clock_ports} {
        lappend failures "port [get_full_name $port] is in no interface"
    }
}

# Sign-off's worst port slacks: an output's as the end of its paths, an input's as the start of the worst path
# at each end, which is the form sign-off keeps
set text [open $signoff/sta.tsv]
set signoff_slack {}
set their_reference {}
while {[gets $text line] >= 0} {
    if {[string match reference\t* $line]} {
        dict set their_reference [lindex [split $line \t] 1] [lindex [split $line \t] 2]
        continue
    }
    if {![string match slack\t* $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        fail "$mode $corner: cannot read sign-off's line: $line"
    }
    lassign $fields - side role - slack end start
    foreach port [list $end $start] direction {out in} {
        if {[dict exists $member $port] && [lindex [dict get $member $port] 1] eq $direction} {
            set key [list {*}[dict get $member $port] $side]
            set slack [expr {$slack * 1000.0}]
            if {![dict exists $signoff_slack $key] || $slack < [lindex [dict get $signoff_slack $key] 0]} {
                dict set signoff_slack $key [list $slack $port]
            }
        }
    }
}
close $text
if {![dict size $signoff_slack]} {
    fail "$mode $corner: no port slack in $signoff/sta.tsv"
}

# Sign-off picks each reference pin at one corner, and the hand-off constraints one for every corner, so their
# port slacks differ by the two pins' clock arrivals. Sign-off's figure is moved by that difference, as this
# session times both pins, before it is compared.
proc reference_shift {port direction side} {
    if {![dict exists $::our_reference $port]} {
        return 0.0
    }
    lassign [dict get $::our_reference $port] clock ours
    if {![dict exists $::their_reference $clock]} {
        fail "$::mode $::corner: sign-off names no reference pin of $clock"
    }
    set theirs [dict get $::their_reference $clock]
    set late [expr {[get_property [get_pins $ours] arrival_max_rise] - [get_property [get_pins $theirs] arrival_max_rise]}]
    set early [expr {[get_property [get_pins $ours] arrival_min_rise] - [get_property [get_pins $theirs] arrival_min_rise]}]
    return [dict get [dict create in,max [expr {-$late}] in,min $early out,max $late out,min [expr {-$early}]] $direction,$side]
}

# Worst slack of each interface, from the slack at its ports, and its worst paths for the Liberty table
set paths [open $paths_path w]
set rows {}
foreach {name direction patterns} $interfaces {
    if {$direction eq "held"} {
        continue
    }
    set ports [get_ports $patterns]
    set row [list $name $direction]
    puts $paths "interface $name\t$direction\t$patterns"
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set worst ""
        set worst_port ""
        foreach port $ports {
            # A port held by case analysis starts no path, though the timer gives it a slack.
            if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
                continue
            }
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
                set worst_port [get_full_name $port]
            }
        }
        set key [list $name $direction $side]
        set theirs ""
        set their_port ""
        if {[dict exists $signoff_slack $key]} {
            lassign [dict get $signoff_slack $key] theirs their_port
        }
        if {$worst eq "" && $theirs eq ""} {
            lappend row - - - -
            continue
        }
        if {$worst eq "" || $theirs eq ""} {
            lappend failures "$name $direction $check: hand-off '$worst' ($worst_port), sign-off '$theirs' ($their_port)"
            lappend row [expr {$worst eq "" ? "-" : [format %.2f $worst]}] \
                [expr {$theirs eq "" ? "-" : [format %.2f $theirs]}] - -
            continue
        }
        set shift [reference_shift $worst_port $direction $side]
        set difference [expr {$worst - ($theirs + $shift)}]
        if {abs($difference) > $tolerance} {
            lappend failures [format "%s %s %s: hand-off %.2f ps (%s), sign-off %.2f ps (%s) moved by %.2f ps" \
                                  $name $direction $check $worst $worst_port $theirs $their_port $shift]
        }
        lappend row [format %.2f $worst] [format %.2f $theirs] [format %+.2f $shift] [format %+.2f $difference]

        puts $paths "path $name\t$direction\t$side\t$worst_port"
        if {$direction eq "in"} {
            report_checks -from [get_ports $worst_port] -path_delay $side -format full_clock_expanded \
                -fields {slew} -digits 3 > $paths_path.part
        } else {
            report_checks -to [get_ports $worst_port] -path_delay $side -format full_clock_expanded \
                -fields {slew} -digits 3 > $paths_path.part
        }
        set part [open $paths_path.part]
        puts $paths [read $part]
        close $part
        puts $paths "end path"
    }
    lappend rows $row
}
close $paths
file delete $paths_path.part

# Report
set report [open $report_path w]
puts $report [join {interface direction "setup hand-off" "setup sign-off" "reference shift" difference \
                    "hold hand-off" "hold sign-off" "reference shift" difference} \t]
foreach row $rows {
    puts $report [join $row \t]
}
close $report
puts "$mode $corner: worst port slacks (ps) of the hand-off constraints, and sign-off's moved to their reference pins"
set layout "  %-22s %-3s %8s %8s %6s %6s   %8s %8s %6s %6s"
puts [format $layout interface dir setup sign-off shift diff hold sign-off shift diff]
foreach row $rows {
    puts [format $layout {*}$row]
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $mode $corner: $failure"
    }
    puts "check-handoff-sdc: FAIL $mode $corner, [llength $failures] faults"
    exit 1
}
puts "check-handoff-sdc: $mode $corner pass"
