# Port budgets against the tree as it stands
#
# The constraints pick one register at the mean clock arrival as the reference of every port budget. The copy
# saved with the database holds the pick of the clock tree step, on estimated wires, and later clock edits move
# the arrivals. Sourcing the constraints again on the extracted wires picks it as sign-off does, before a repair
# reads a port path. On f16's routed layout the tree step's pick sat 6.1 ps late at SS.
extract_parasitics {*}$::env(KL_EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(KL_SDC_FILE)
foreach clock {clk cfg_clk} {
    puts "port budgets: $clock from [get_full_name [lindex [at_mean_arrival $clock] end]]"
}
