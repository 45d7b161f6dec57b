# The L's die polygon leaves system obstructions over the notch, and the stock
# final report stops (ODB-1111) when it tries to delete them before writing the
# DEF. Those stay, and every other obstruction is deleted as usual.
rename odb::dbObstruction_destroy ::stock_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::stock_obstruction_destroy $obstruction
  }
}
