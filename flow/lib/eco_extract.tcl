# Extraction of one routed ECO round (eco_ROUND.odb) into
# eco_round_ROUND.spef, in a session of its own, since extract_parasitics
# rewrites the routed wires of its session without the router's patches
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set eco_folder [file join .. [file tail $::env(ECO_RESULTS)]]
load_design [file join $eco_folder eco_$round.odb] [file join $eco_folder eco_$round.sdc]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/eco_round_$round.spef
