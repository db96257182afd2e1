# M8 and M9 carry the grid, and the platform gives them no resistance: use the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
