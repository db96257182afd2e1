# Worst setup and hold slack of each interface's ports at each corner, one line each

set port_groups {
    hit_in {hit_valid hit_data[*]}
    hit_out {hit_ready}
    node_in {node_in_valid node_in_data[*]}
    node_out {node_out_valid node_out_data[*]}
    isect_in {isect_ready}
    isect_out {isect_valid isect_data[*]}
    l1_in {l1_req_ready l1_rsp_valid l1_rsp_id[*] l1_rsp_last l1_rsp_data[*]}
    l1_out {l1_req_valid l1_req_addr[*] l1_req_id[*] l1_rsp_ready}
    reg_in {reg_req reg_write reg_addr[*] reg_wdata[*]}
    reg_out {reg_ack reg_rdata[*]}
}

proc port_slack_lines {label corners} {
    set lines {}
    foreach {group names} $::port_groups {
        set ports [get_ports $names]
        set side [expr {[string match *_in $group] ? "-from" : "-to"}]
        foreach corner $corners {
            set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
            set figures {}
            foreach delay {max min} {
                set paths [find_timing_paths $side $ports -path_delay $delay {*}$corner_args -group_path_count 1]
                if {[llength $paths] == 0} {
                    error "port slack: no $delay path $side $group"
                }
                lappend figures [format %.1f [get_property [lindex $paths 0] slack]]
            }
            lappend lines [format "%s: port slack %-9s %-5s setup %7s hold %7s" $label $group \
                               [expr {$corner eq "" ? "-" : $corner}] {*}$figures]
        }
    }
    return $lines
}
