# Hand-off views of one level at one corner (HANDOFF_CORNER)

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM)/6_final.odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "the database holds [$block getName], not $design"
}

# Parasitics
source $::env(PROJECT_ROOT)/flow/common/signoff_rc.tcl
set spef $out/${design}_$corner.spef
extract_signoff_rc $::env(HANDOFF_TECH_LEF) $::env(HANDOFF_RCX_RULES) \
  $::env(HANDOFF_CAP_[string toupper $corner]) $spef

# Timing from the flow's SDC without its input drivers, because
# write_timing_model folds the clock port's driver into every arc. Sourced
# files are read the same way. The SPEF comes first so that budgets count from
# the register nearest the extracted mean arrival, and again after the SDC,
# whose loads are otherwise timed without it.
read_spef $spef
rename set_driving_cell ::handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename ::handoff_set_driving_cell set_driving_cell
read_spef $spef
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# Mean clock insertion at the level's own flops, for each clock
set insertion [open $out/${design}_$corner.insertion w]
foreach clock [lsort [lmap clock [all_clocks] { get_property $clock name }]] {
  puts $insertion [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $insertion

# Abstract and netlist, once
if {$corner eq "slow"} {
  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The abstract writer obstructs the bounding box of an L as well, the notch
  # included, and the notch's reserved obstructions add the masterslice layers.
  # For a die that is no rectangle we obstruct the outline's own rectangles on
  # each routing layer instead, and give them on OVERLAP too, so that the notch
  # stays free for the block that fills it.
  set corners [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  if {[llength $points] > 4} {
    set rows [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set rectangles {}
    foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
      set middle [expr {($low + $high) / 2.0}]
      set crossings {}
      foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $first x0 y0
        lassign $second x1 y1
        if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
          lappend crossings $x0
        }
      }
      foreach {left right} [lsort -integer $crossings] {
        lappend rectangles [format "RECT  %s %s %s %s ;" [ord::dbu_to_microns $left] [ord::dbu_to_microns $low] \
          [ord::dbu_to_microns $right] [ord::dbu_to_microns $high]]
      }
    }
    set source [open $lef]
    set text [read $source]
    close $source
    regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions
    set layers {}
    foreach {match name} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {
      if {[[[ord::get_db_tech] findLayer $name] getType] eq "ROUTING"} {
        lappend layers $name
      }
    }
    set outline ""
    foreach name [concat OVERLAP $layers] {
      append outline "    LAYER $name ;\n"
      foreach rectangle $rectangles {
        append outline "     $rectangle\n"
      }
    }
    set text [regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[string trimright $outline]\n  END\n"]
    set target [open $lef w]
    puts -nonewline $target $text
    close $target
  }

  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
}
