# Hand-off views of the final layout at one corner: Liberty, SPEF, and once the LEF, netlist and SDC
#
# One session for each corner, since with several corners loaded a view takes the slow clock-to-output.
# The constraints are read without the port driver, which a timing model would count into every arc.

set corner $::env(KL_CORNER)
set out $::env(KL_VIEWS)
file mkdir $out

foreach lib $::env(KL_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::sdc_no_driver 1
set ::clock_tree_built 1
source $::env(KL_FUNC_SDC_FILE)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/kalimba_lod_$corner.spef
read_spef $out/kalimba_lod_$corner.spef
write_timing_model -library_name kalimba_lod_$corner $out/kalimba_lod_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $out/kalimba_lod.lef
    write_verilog $out/kalimba_lod.v
    write_sdc $out/kalimba_lod.sdc
}
