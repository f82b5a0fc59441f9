# Deliberately bad slice constraints for the CI gate: the committed SDC plus a
# delay on a port that does not exist, which the gate must reject
source $::env(PROJECT_FLOW)/../constraints/atu_slice.sdc
set_input_delay 100 -clock clk [get_ports lookup2_valid]
