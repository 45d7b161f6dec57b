# Constraints of one mode (HANDOFF_MODE), written out flat for the integrator

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)

foreach lib $::env(HANDOFF_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM)/6_final.odb
read_spef $::env(HANDOFF_DIR)/${design}_slow.spef

# Budgets are written against the register nearest the mean clock arrival at
# the slow corner, by its clock pin, so the file needs no helper of its own.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)/$design.$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$design.$mode.sdc
