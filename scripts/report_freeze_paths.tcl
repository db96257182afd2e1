# Setup slack of the freeze's reach at one corner: isect_ready to the freeze copies, and the copies to the enables
# of the clock gates and registers that they hold, on the final layout in OpenSTA

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "report-freeze-paths: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

set libs [setting CHECK_LIBS]
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set report_path [setting CHECK_REPORT]
foreach path [concat $libs [list $netlist $spef $sdc]] {
    if {![file readable $path]} {
        puts "report-freeze-paths: FAIL missing input $path"
        exit 1
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design kalimba_lod
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

set copies [get_cells -quiet {u_packer.g_freeze*copy*}]
if {[llength $copies] == 0} {
    puts "report-freeze-paths: FAIL no freeze copies (u_packer.g_freeze*copy*) in $netlist"
    exit 1
}
set copy_outputs [get_pins -of_objects $copies -filter "direction == output"]
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
if {[llength $gate_enables] == 0} {
    puts "report-freeze-paths: FAIL no clock gate enables in $netlist"
    exit 1
}

set report [open $report_path w]
proc worst {report label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        puts "report-freeze-paths: FAIL no path for $label"
        exit 1
    }
    set path [lindex $paths 0]
    set line [format "%-40s %8.1f ps  %s to %s" $label [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
}

worst $report "isect_ready to the freeze copies" -from [get_ports isect_ready] -to $copies
worst $report "freeze copies to clock gate enables" -through $copy_outputs -to $gate_enables
worst $report "freeze copies to any end" -through $copy_outputs
close $report
puts "report-freeze-paths: done"
