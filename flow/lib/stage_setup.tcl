# Loaded by every ORFS stage after the SDC, in place of the kit's RC file

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's figure for clock wires (51 ohm/um) fits M2. Our trees are routed
# on M5 (19 ohm/um), so estimate them there.
set_wire_rc -clock -layer M5
