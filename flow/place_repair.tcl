# Setup repair of the placed netlist, before legalization, against placement-estimated wires and ideal clocks
#
# The placed netlist of run f7 read -287 ps at SS without repair: its worst paths run through 20 to 25 levels of
# small RVT cells (the footprint's row selection, the lanes' parent registers, the staging SRAMs' write data).
# Sizing and buffering them here lets the clock tree and routing start near timing. Hold waits for the tree.

estimate_parasitics -placement
repair_timing_helper -setup
