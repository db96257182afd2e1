# Synthesis of kalimba_lod with gatesyn
# gatesyn tools/synth.tcl OUT_DIR THREADS LANES SDC SOURCES..

lassign $argv out threads lanes sdc
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# Slow corner, three threshold flavors, SRAMs last
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Cells the layout does not take
# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and the small sizes crowd the pins.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Registers keep their names and polarity, for the sign-off's register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

# Enables become clock gates of the kit
set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 16

read_rtl -top kalimba_lod -parameter LANES=$lanes -ignore_assertions $sources
read_sdc -read_dir /opt/signoff $sdc

# The reset synchronizers' test bypass stays one cell ahead of a kept net, so that test_mode at 0 cuts the
# raw reset off in timing. Merged into the logic behind it, the raw reset reached thousands of registers.
set_dont_touch [get_nets {rst_sync_n cfg_rst_sync_n}]

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/ends.txt
report_checks -path_count 5 > $out/paths.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/kalimba_lod.v
