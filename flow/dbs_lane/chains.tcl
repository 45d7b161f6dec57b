# Four scan chains, scan_in[k] to scan_out[k], stitched by location after global placement

# The stitcher wires every scan enable straight to the port, so the tree that
# placement built for scan_en since the floorplan is put back afterwards.
set block [ord::get_db_block]
set enables {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend enables $pin [$pin getNet]
  }
}

set_dft_config -max_chains 4 -clock_mixing no_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
execute_dft_plan

foreach {pin net} $enables {
  if {[$pin getNet] ne $net} {
    $pin disconnect
    $pin connect $net
  }
}

# A chain must not end on a synchronizer's first stage (register stage1 of the
# reset and level synchronizers), whose output may be metastable when the
# tester captures. Such a flop trades places with the one ahead of it.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}
for {set chain 0} {$chain < 4} {incr chain} {
  set out_pin [$block findBTerm "scan_out\[$chain\]"]
  set sink $out_pin
  set driver [driver_of [$out_pin getNet]]
  while {$driver ne "NULL" && [[$driver getInst] findITerm SCD] eq "NULL"} {
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set sink $pin
      }
    }
    set driver [driver_of [$sink getNet]]
  }
  set last [$driver getInst]
  if {![regexp {\.stage1\W} [$last getName]]} {
    continue
  }
  set last_scan [$last findITerm SCD]
  set previous [[driver_of [$last_scan getNet]] getInst]
  set previous_scan [$previous findITerm SCD]
  set before [$previous_scan getNet]
  $previous_scan disconnect
  $last_scan disconnect
  $last_scan connect $before
  $previous_scan connect [[$last findITerm Q] getNet]
  $sink disconnect
  $sink connect [[$previous findITerm Q] getNet]
  puts "Chain $chain: [$last getName] moved ahead of [$previous getName]"
}

# Port buffers
# Every output port gets a buffer of its own, but the ports were buffered
# before the chains existed, so a chain's last flop can drive its scan_out pin
# directly. Such a pin gets a buffer beside it.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set chain_net [$port getNet]
  set driver [driver_of $chain_net]
  set loads [expr {[llength [$chain_net getITerms]] - 1}]
  if {$driver ne "NULL" && $loads == 0 &&
      [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation [$core xMin] [[$port getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts "Chain $chain: buffer added at scan_out\[$chain\]"
}

# Relays at far chain ends
# A chain's last flop can lie across the band from its scan_out pin, and the
# wire to the pin's buffer then loads the flop beyond its 300 fF limit on
# sign-off's extraction (323.5 fF over 1.37 mm in one run). A last flop more
# than 400 um from that buffer drives a sg13g2_buf_8 beside itself, which
# drives the wire.
set relay_master [[ord::get_db] findMaster sg13g2_buf_8]
for {set chain 0} {$chain < 4} {incr chain} {
  set port_buffer [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
  set buffer_input [$port_buffer findITerm A]
  set chain_net [$buffer_input getNet]
  set flop [[driver_of $chain_net] getInst]
  lassign [$flop getLocation] flop_x flop_y
  lassign [$port_buffer getLocation] buffer_x buffer_y
  set distance [expr {(abs($flop_x - $buffer_x) + abs($flop_y - $buffer_y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance <= 400} {
    continue
  }
  set relay [odb::dbInst_create $block $relay_master "scan_out_${chain}_relay"]
  set relay_net [odb::dbNet_create $block "scan_out_${chain}_relay_net"]
  $buffer_input disconnect
  $buffer_input connect $relay_net
  [$relay findITerm A] connect $chain_net
  [$relay findITerm X] connect $relay_net
  $relay setLocation $flop_x $flop_y
  $relay setPlacementStatus PLACED
  puts [format "Chain %d: relay beside %s, %.0f um from the scan_out buffer" $chain [$flop getName] $distance]
}

# The tie cells that held scan_out low in the RTL now drive nothing.
foreach inst [$block getInsts] {
  set inputs 0
  set outputs 0
  set loads 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal]} {
      incr inputs
    } elseif {[$pin isOutputSignal]} {
      incr outputs
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
  }
  if {$outputs > 0 && $inputs == 0 && $loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# supply pins of the cells added since the power grid
global_connect
