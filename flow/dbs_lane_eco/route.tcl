# Detailed route of the nets that the change touched, with antenna repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT).odb $::env(ECO_ROUTE_INPUT).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Every placed cell is locked for this stage, so that diodes go only into free
# sites and nothing else moves.
set status [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set status [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}

# Partition diodes
# Every input port and every logic-driven bank SRAM input keeps a diode
# beside its pin (flow/dbs_lane/antenna.tcl). The change adds loads to some of
# these nets, and a net that has lost its diode gets a new one here.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
proc has_diode {net} {
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [has_diode $net]} {
    continue
  }
  set box [$port getBBox]
  set diode [odb::dbInst_create $block $diode_master [string map {[ _ ] _} [$port getName]]_eco_diode]
  [$diode findITerm A] connect $net
  $diode setLocation [$core xMin] [expr {max([$core yMin], min([$box yMin], [$core yMax] - $row_height))}]
  $diode setPlacementStatus PLACED
  incr added
}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [has_diode $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name [string map {. _ [ _ ] _} "[$sram getName]_[[$pin getMTerm] getName]"]_eco_diode
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation [[$pin getBBox] xMin] [expr {[[$sram getBBox] yMin] - [[$sram getHalo] yMin] - 2 * $row_height}]
    $diode setPlacementStatus PLACED
    incr added
  }
}
puts "Antenna: $added diodes added at input ports and SRAM inputs"
if {$added} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  global_connect
}

# Detailed route, with the flow's own arguments
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend arguments -verbose 1 -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTE_OUTPUT)_drc.rpt
detailed_route {*}$arguments

# Antennas on the new and rerouted nets, as the flow repairs them
set rounds 1
if {[repair_antennas]} {
  detailed_route {*}$arguments
}
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_ROUTE_OUTPUT)_antennas.log
global_connect
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets."
}
report_design_area

write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUTPUT).sdc
