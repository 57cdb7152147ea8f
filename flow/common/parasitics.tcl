source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 to M6, mostly M5 at about 19 ohm/um. The platform's clock estimate of
# 51 ohm/um would size the tree for a wire more than twice as slow as the one it gets.
set_wire_rc -clock -layer M5
