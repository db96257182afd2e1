# Timing repair on the routed design with extracted parasitics, in laypnr's own command. Every net is
# extracted exactly: the selective extraction read a long net of an INVx1 under the slew limit that sign-off
# found 51 ps over it (run f3). The ECO round asks for a setup margin (KL_SETUP_MARGIN).
set setup_margin 0
if {[info exists ::env(KL_SETUP_MARGIN)] && $::env(KL_SETUP_MARGIN) ne ""} {
    set setup_margin $::env(KL_SETUP_MARGIN)
}
source $::env(FLOW_DIR)/port_reference.tcl
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(KL_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
