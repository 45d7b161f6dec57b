# Parasitics of the routed change, for the repair round

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_INPUT).odb $::env(ECO_EXTRACT_INPUT).sdc

# Extraction rewrites the wires' encoding in a form that the detailed router
# then refuses (DRT-1010, non-orthogonal wires at pin access), so this session
# writes the parasitics and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_INPUT).spef
