# Filler cells in the rows that the change left open, and the database for the final stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FILL_INPUT).odb $::env(ECO_FILL_INPUT).sdc

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
