source $::env(PLATFORM_DIR)/setRC.tcl

# the kit's clock estimate is 51 ohm/um, while the tree runs on M5 at 19
set_wire_rc -clock -layer M5
