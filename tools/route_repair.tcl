# Timing repair on the routed design with extracted parasitics, in laypnr's own command
repair_routed_timing -hold_margin $::env(KL_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
