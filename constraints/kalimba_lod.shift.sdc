# Scan shift mode: both clocks at 10 ns from the tester

set sdc_mode shift

# Scan chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]
# The tester drives both resets straight past their synchronizers in this mode.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts, so no reset edge meets a shift clock edge.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

source [file join [file dirname [info script]] kalimba_lod.sdc]
