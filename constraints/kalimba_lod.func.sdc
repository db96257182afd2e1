# Functional mode: both clocks at speed, scan and test logic held off

set sdc_mode func

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] kalimba_lod.sdc]
