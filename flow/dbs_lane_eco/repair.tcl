# Timing and electrical repair of the routed change, on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_REPAIR_INPUT).odb $::env(ECO_REPAIR_INPUT).sdc
set block [ord::get_db_block]

# Cells of the frozen partition
set frozen [odb::dbDatabase_create]
odb::read_db $frozen $::env(FROZEN_RESULTS)/6_final.odb
set frozen_cells [dict create]
foreach inst [[[$frozen getChip] getBlock] getInsts] {
  dict set frozen_cells [$inst getName] 1
}

# Parasitics of the routed layout, as the final stage extracts them
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_REPAIR_INPUT).slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_REPAIR_INPUT).fast.spef
set_propagated_clock [all_clocks]

proc worst_slack {corner delay} {
  set slack {}
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set value [sta::time_sta_ui [$path slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc report_state {label} {
  foreach corner {slow fast} {
    puts [format "ECO %s, %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # read stage with the clamp, and the merge stage behind it
  foreach stage {read_increment merge_data} {
    foreach bank {u_bank0 u_bank1} {
      set path [lindex [find_timing_paths -to [get_pins u_grid.$bank.$stage*/D] -path_delay max -scenes slow] 0]
      puts [format "ECO %s, %s %s at slow: setup %.3f ns at %s" $label $bank $stage \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
  }
}
report_state "before repair"

# The frozen partition stays as it is. Every net without a new cell on it is
# left alone, and so is every frozen cell but those that take such a net,
# since the resizer can't buffer ahead of a load that it may not touch
# (RSZ-3006). Repair can then size new cells and buffer the nets that the
# change touched. A frozen load that the resizer sizes all the same gets its
# frozen cell back after repair.
set free_nets [dict create]
set pins_before [dict create]
set kept_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap pin [$net getITerms] {$pin getName}]]
  set free 0
  foreach pin [$net getITerms] {
    if {![dict exists $frozen_cells [[$pin getInst] getName]]} {
      set free 1
      break
    }
  }
  if {$free} {
    dict set free_nets [$net getName] 1
  } else {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
set kept_cells 0
set masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]]} {
    continue
  }
  dict set masters [$inst getName] [[$inst getMaster] getName]
  set takes_free 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![dict exists $free_nets [$net getName]]} {
      continue
    }
    if {[$pin isInputSignal]} {
      set takes_free 1
    }
  }
  if {!$takes_free} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
puts "ECO: $kept_cells frozen cells and $kept_nets nets kept, [dict size $free_nets] nets free"

# Repair at both corners with the frozen flow's setup and hold margins, and
# with the top's slew and capacitance margins (20%), since this round reads
# OpenRCX while sign-off extracts on its own: on lane-eco-2 sign-off found a
# decode register that drives the ceiling's long nets 4.8 fF over.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
remove_fillers
global_route -start_incremental
set places [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]]} {
    dict set places [$inst getName] [$inst getLocation]
  }
}
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# No frozen cell may have gone. One that repair sized takes its frozen cell
# again, in place, before legalization: the frozen check keeps every frozen
# cell as it was, and a larger master left until after legalization can
# overlap its locked neighbours (DPL-0033 on eco-rate-2, fanout7847 sized to
# sg13g2_buf_2 over _36104_). Sign-off judges the result.
set restored 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: repair removed the frozen cell $name."
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "ECO: repair sized the frozen cell $name to [[$inst getMaster] getName]; it is $master again"
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
      error "ECO: $name does not take $master again."
    }
    incr restored
  }
}
puts "ECO: $restored frozen cells sized by repair and restored"

# Legalization of what repair added, with every frozen cell locked
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose
global_connect

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Nets whose pins changed or moved are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $pins_before [$net getName]]
    || [dict get $pins_before [$net getName]] ne [lsort [lmap pin [$net getITerms] {$pin getName}]]}]
  foreach pin [$net getITerms] {
    set name [[$pin getInst] getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [[$pin getInst] getLocation]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_REPAIR_OUTPUT)_congestion.rpt
puts "ECO: $rerouted routed nets changed by repair"

estimate_parasitics -global_routing
report_state "after repair, on global routes"

write_db $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT).sdc
