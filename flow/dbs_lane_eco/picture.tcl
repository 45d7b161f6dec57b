# Outline, macros, frozen cells and the change's own cells, for picture.py

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set frozen [odb::dbDatabase_create]
odb::read_db $frozen $::env(FROZEN_ODB)
set frozen_cells [dict create]
foreach inst [[[$frozen getChip] getBlock] getInsts] {
  dict set frozen_cells [$inst getName] 1
}

set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {![dict exists $frozen_cells [$inst getName]]} {
    set kind new
    incr added
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "picture: $added cells added by the change"
