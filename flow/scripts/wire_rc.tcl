source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets run on the upper layers
set_wire_rc -clock -layer M5
