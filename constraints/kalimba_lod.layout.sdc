# Functional mode as the layout flow times it: scan_en is left free
#
# With scan_en held at 0, the flow neither repairs the slew of its buffer tree nor fixes hold on the shift
# paths. Here it is a timed input, so both are repaired, and sign-off then holds it by case analysis in each
# mode.

set sdc_mode func
set ::layout_flow 1

# The reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] kalimba_lod.sdc]

# Scan enable
# The tester changes scan_en between shift and capture with cycles to spare, so its tree is bounded by one
# period from the port rather than tied to a clock edge. That keeps the tree repaired without making it race
# the functional paths.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en]
# Hold has no meaning for a static tester input.
set_false_path -hold -from [get_ports scan_en]
