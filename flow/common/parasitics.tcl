source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far more resistive than M5, where
# the tree is routed, so clock wires are estimated as M5.
set_wire_rc -clock -layer M5
