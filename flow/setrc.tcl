# Wire values of the platform, with the clock tree on M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is far above M5, where the tree's trunks run.
set_wire_rc -clock -layer M5
