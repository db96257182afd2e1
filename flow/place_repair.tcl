# Setup repair of the legalized placement, against placement-estimated wires and ideal clocks
#
# The placed netlist of run f7 read -287 ps at SS without repair: its worst paths run through 20 to 25 levels of
# small RVT cells (the footprint's row selection, the lanes' parent registers, the staging SRAMs' write data).
# Sizing them here lets the clock tree and routing start from a netlist that meets timing. From -287 ps the repair
# takes the target to be out of reach and stops near -185 ps (runs f8 and f9), while a second call from there
# met it in a trial on the placement of f8, so it is called twice. Hold waits for the tree.

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Port cells at their pins, then spare-cell groups
source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
