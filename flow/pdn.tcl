# Power grid: M1 and M2 rails, M5 straps, M8 and M9 mesh with the block's pins on M9
#
# Signals keep M2 to M7, so the grid's only strap below M8 is M5, which also joins the SRAMs' M4 supply
# pins and reaches the M8 mesh through via stacks at the crossings. M6 stays free for signals over the
# SRAMs. The pitches follow from the static drop budget of 3% per rail.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
# The via stacks from M5 leave pads on M6 and M7 as tall as an M8 strap is wide, and an M6 shape may be at most
# 0.64 um tall, so the M8 straps are 0.6 um wide.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The via arrays of a stack stand further apart than pdngen's default, which breaks V6 spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply pins meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
