# Parasitics of the routed change, for the repair round

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_INPUT).odb $::env(ECO_EXTRACT_INPUT).sdc

# Extraction rewrites the wires' encoding in a form that the detailed router
# then refuses (DRT-1010, non-orthogonal wires at pin access), so this session
# writes the parasitics and never the database.

# The round extracts as sign-off does, one file for each corner. Plain
# OpenRCX, without the technology LEF's via resistance and sign-off's
# capacitance scale, read the clamp's routed path 0.64 ns better than sign-off
# on eco-rate-4, and the round left it failing.
source $::env(PROJECT_ROOT)/flow/common/signoff_rc.tcl
set spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_INPUT)
extract_signoff_rc $::env(TECH_LEF) $::env(RCX_RULES) 1.12 $spef.slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $spef.fast.spef
