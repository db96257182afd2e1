# Functional mode as the layout flow times it: scan_en is left free
#
# With scan_en held at 0, the flow neither repairs the slew of its buffer tree nor fixes hold on the shift
# paths. Here it is an ordinary input with the scan ports' budget, so both are repaired, and sign-off then
# holds it by case analysis in each mode.

set sdc_mode func

# The reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] kalimba_lod.sdc]

# Scan enable as a slow tester input on clk
set_input_delay {*}$clk_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
