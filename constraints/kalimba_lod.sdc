# Kalimba-LOD constraints shared by the func and shift modes (ps, fF)
# The mode file sets sdc_mode and its case analysis before sourcing this one.

source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
    error "kalimba_lod.sdc: source it from kalimba_lod.func.sdc or kalimba_lod.shift.sdc"
}

# Clocks
if {$sdc_mode eq "func"} {
    set clk_period 709
    set cfg_period 2857
} else {
    set clk_period 10000
    set cfg_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays take 10% both ways and their setup checks 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
# Timing views are written without the driver, which would otherwise be counted into every arc.
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

set hit_in [get_ports {hit_valid hit_data[*]}]
set hit_out [get_ports hit_ready]
set node_in [get_ports {node_in_valid node_in_data[*]}]
set node_out [get_ports {node_out_valid node_out_data[*]}]
set isect_in [get_ports isect_ready]
set isect_out [get_ports {isect_valid isect_data[*]}]
set l1_in [get_ports {l1_req_ready l1_rsp_valid l1_rsp_id[*] l1_rsp_last l1_rsp_data[*]}]
set l1_out [get_ports {l1_req_valid l1_req_addr[*] l1_req_id[*] l1_rsp_ready}]
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set cfg_scan_in [get_ports {scan_in[31]}]
set cfg_scan_out [get_ports {scan_out[31]}]

if {$sdc_mode eq "func"} {
    # Hit link
    set_input_delay {*}$clk_outside -max 320 $hit_in
    set_input_delay {*}$clk_outside -min 0 $hit_in
    set_output_delay {*}$clk_outside -max 320 $hit_out
    set_output_delay {*}$clk_outside -min 0 $hit_out

    # Pass-through
    set_input_delay {*}$clk_outside -max 355 $node_in
    set_input_delay {*}$clk_outside -min 0 $node_in
    set_output_delay {*}$clk_outside -max 355 $node_out
    set_output_delay {*}$clk_outside -min 0 $node_out

    # Intersection link
    set_input_delay {*}$clk_outside -max 285 $isect_in
    set_input_delay {*}$clk_outside -min 0 $isect_in
    set_output_delay {*}$clk_outside -max 285 $isect_out
    set_output_delay {*}$clk_outside -min 0 $isect_out

    # L1 request and return
    set_input_delay {*}$clk_outside -max 390 $l1_in
    set_input_delay {*}$clk_outside -min 0 $l1_in
    set_output_delay {*}$clk_outside -max 390 $l1_out
    set_output_delay {*}$clk_outside -min 0 $l1_out

    # Register port
    set_input_delay {*}$cfg_outside -max 1400 $reg_in
    set_input_delay {*}$cfg_outside -min 0 $reg_in
    set_output_delay {*}$cfg_outside -max 1400 $reg_out
    set_output_delay {*}$cfg_outside -min 0 $reg_out

    # Resets
    # rst_n is asynchronous to clk and reaches only its synchronizer's flops. A bound of one period keeps the
    # assertion prompt, and the synchronizer takes care of the release.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    # Hold has no meaning for an asynchronous input.
    set_false_path -hold -from [get_ports rst_n]
    # cfg_rst_n likewise, on cfg_clk.
    set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
    # Hold has no meaning for an asynchronous input.
    set_false_path -hold -from [get_ports cfg_rst_n]

    # Scan ports
    # The tester drives scan_in and reads scan_out only in shift mode, so in functional operation they get a
    # budget of a fifth of the period, which keeps the chain ends timed without racing functional paths.
    set scan_budget [expr {$clk_period / 5.0}]
    if {[info exists ::layout_flow] && $::layout_flow} {
        # The layout flow keeps scan_in's hold timed, so the chain heads get the hold repair that shift needs.
        set_input_delay {*}$clk_outside -min 0 $clk_scan_in
        set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
        # Setup of the chain heads and the chain ends is judged by sign-off; the layout flow leaves it alone.
        set_false_path -setup -from [concat $clk_scan_in $cfg_scan_in]
        # As above, for the chain ends.
        set_false_path -to [concat $clk_scan_out $cfg_scan_out]
    } else {
        set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_in
        set_input_delay {*}$clk_outside -min 0 $clk_scan_in
        set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_out
        set_output_delay {*}$clk_outside -min 0 $clk_scan_out
        set_input_delay {*}$cfg_outside -max $scan_budget $cfg_scan_in
        set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
        set_output_delay {*}$cfg_outside -max $scan_budget $cfg_scan_out
        set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out
    }
} else {
    # Every port of the shift mode has the 4 ns budget on the clock of its logic
    set clk_side [get_ports {hit_valid hit_data[*] node_in_valid node_in_data[*] isect_ready l1_req_ready
                             l1_rsp_valid l1_rsp_id[*] l1_rsp_last l1_rsp_data[*] rst_n scan_en test_mode}]
    set_input_delay {*}$clk_outside -max 4000 $clk_side
    set_input_delay {*}$clk_outside -min 0 $clk_side
    set_input_delay {*}$clk_outside -max 4000 $clk_scan_in
    set_input_delay {*}$clk_outside -min 0 $clk_scan_in
    set_input_delay {*}$cfg_outside -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n}]
    set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n}]
    set_input_delay {*}$cfg_outside -max 4000 $cfg_scan_in
    set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in

    set clk_side_out [get_ports {hit_ready node_out_valid node_out_data[*] isect_valid isect_data[*]
                                 l1_req_valid l1_req_addr[*] l1_req_id[*] l1_rsp_ready}]
    set_output_delay {*}$clk_outside -max 4000 $clk_side_out
    set_output_delay {*}$clk_outside -min 0 $clk_side_out
    set_output_delay {*}$clk_outside -max 4000 $clk_scan_out
    set_output_delay {*}$clk_outside -min 0 $clk_scan_out
    set_output_delay {*}$cfg_outside -max 4000 $reg_out
    set_output_delay {*}$cfg_outside -min 0 $reg_out
    set_output_delay {*}$cfg_outside -max 4000 $cfg_scan_out
    set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out
}

# Register port crossing between cfg_clk and clk
# Requests and acknowledges cross as levels through two-flop synchronizers, and address, write data and read
# data are held until the synchronized level qualifies them. One clk period keeps every bit of a crossing
# within a cycle of the others, which the handshake needs.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning between the two unrelated clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The same bound on the acknowledge level and the read data on their way back.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold has no meaning between the two unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
