# Parasitics of the final layout for the hand-off views, extracted from its DEF as sign-off extracts them

foreach lef $::env(KL_LEFS) {
    read_lef $lef
}
foreach lib $::env(KL_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(KL_DEF)

# The technology LEF gives the cuts no resistance. The wire values of the flow set the platform's on each cut
# layer, and the extractor takes them from there.
source $::env(KL_SETRC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KL_RCX_RULES)
write_spef $::env(KL_SPEF)
