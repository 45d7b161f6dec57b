# Accumulator change on the frozen routed partition: netlist patch, placement and global route

# No tool computes a functional patch here. The patched synthesis names the
# new registers (those the frozen synthesis lacks) and the changed ones (old
# registers whose fan-in now reaches a new register). Their cones are copied
# from the patched netlist, with the leaves matched by register, port and
# macro names, because gate and net names of two syntheses have nothing in
# common. The sign-off equivalence check proves the result.

source $::env(SCRIPTS_DIR)/util.tcl

# Slow-corner Liberty, for the clock arrivals that choose the new clock
# gate's tap on the frozen tree (see New clock gates)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FROZEN_RESULTS)/6_final.odb
set block [ord::get_db_block]

# Clock arrivals on the frozen tree at slow, from the frozen partition's own
# extracted parasitics, taken before any edit: the latest arrival at each
# clock net's driver, and the mean arrival at the registers, which the flow's
# constraints count the port budgets from.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
read_spef $::env(FROZEN_RESULTS)/6_final.spef
set_propagated_clock [all_clocks]
report_wns
set clock_mean [mean_clock_arrival clk]
set clock_arrivals [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      dict set clock_arrivals [$net getName] [get_property [get_pins $name] arrival_max_rise]
    }
  }
}
puts [format "ECO: mean clock arrival at the registers %.3f ns at slow, %d clock nets timed" \
  $clock_mean [dict size $clock_arrivals]]

set patched [odb::dbDatabase_create]
odb::read_db $patched $::env(ECO_SYNTH_RESULTS)/1_synth.odb
set patched_block [[$patched getChip] getBlock]

set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(FROZEN_RESULTS)/1_synth.odb
set reference_block [[$reference getChip] getBlock]

source $::env(FASTROUTE_TCL)

# The global router follows every edit from here on, so that it routes again
# only what changed.
remove_fillers
global_route -start_incremental

# Cell classes
proc is_state {master} {
  expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|sdfbb|dl[lh]|s?lgcp)} [$master getName]]}
}

proc is_tie {master} {
  regexp {^sg13g2_tie(hi|lo)$} [$master getName]
}

proc is_diode {inst} {
  expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}
}

# A register goes by its RTL name, without the cell type that Yosys appends
# ($_DFF_PN0_ and the like), since a changed register may map to another type.
proc register_key {inst} {
  regsub {\$_[A-Z0-9_]+_$} [$inst getName] {}
}

proc registers {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[is_state [$inst getMaster]]} {
      dict set found [register_key $inst] $inst
    }
  }
  return $found
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [list pin $pin]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port $port]
    }
  }
  return {}
}

# Loads that keep a net alive, and loads as the fanout limit counts them
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![is_diode [$pin getInst]]} {
      incr count
    }
  }
  return $count
}

proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pin_location {pin} {
  if {[string match *dbBTerm $pin]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# Registers of the three netlists
set reference_registers [registers $reference_block]
set patched_registers [registers $patched_block]
set frozen_registers [registers $block]
foreach key [dict keys $reference_registers] {
  if {![dict exists $patched_registers $key]} {
    error "ECO: register $key of the frozen synthesis is missing from the patched one."
  }
  if {![dict exists $frozen_registers $key]} {
    error "ECO: register $key of the frozen synthesis is missing from the frozen database."
  }
}
set new_registers {}
dict for {key inst} $patched_registers {
  if {![dict exists $reference_registers $key]} {
    if {[dict exists $frozen_registers $key]} {
      error "ECO: new register $key is already in the frozen database."
    }
    lappend new_registers $inst
  }
}

# Changed registers: old registers that the new ones reach through logic
set changed_registers [dict create]
set queue {}
foreach inst $new_registers {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend queue [$pin getNet]
    }
  }
}
set visited [dict create]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_state [$inst getMaster]]} {
      if {[lsearch -exact $new_registers $inst] < 0} {
        set pin_name [[$pin getMTerm] getName]
        if {$pin_name ne "D"} {
          error "ECO: [$inst getName] is reached at $pin_name, and only data inputs are patched."
        }
        dict set changed_registers [register_key $inst] $inst
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "ECO: [llength $new_registers] new registers, [dict size $changed_registers] changed registers"

# A patched net that also feeds an unchanged pin of an old register stands
# for that pin's frozen net, taken at the root of its buffer tree. This keeps
# the clock, reset and scan trees and shared logic as they are.
proc tree_root {net} {
  while {1} {
    lassign [driver $net] kind source
    if {$kind ne "pin" || ![regexp {^sg13g2_buf_} [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

proc frozen_equivalent {net} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![is_state [$inst getMaster]]} {
      continue
    }
    set key [register_key $inst]
    set pin_name [[$pin getMTerm] getName]
    if {![dict exists $::reference_registers $key]
        || ([dict exists $::changed_registers $key] && $pin_name eq "D")} {
      continue
    }
    set main_pin [[dict get $::frozen_registers $key] findITerm $pin_name]
    if {$main_pin ne "NULL" && [$main_pin getNet] ne "NULL"} {
      return [tree_root [$main_pin getNet]]
    }
  }
  return NULL
}

# Cones
# Every gate between a patched input and the registers, ports, macros, tie
# cells and frozen nets behind it. New registers bring all their inputs,
# changed ones only D.
set cone [dict create]
proc walk_cone {net} {
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set source [driver $net]
    if {[lindex $source 0] ne "pin" || [frozen_equivalent $net] ne "NULL"} {
      continue
    }
    set inst [[lindex $source 1] getInst]
    set master [$inst getMaster]
    if {[is_state $master] || [is_tie $master] || [dict exists $::cone [$inst getName]]} {
      continue
    }
    dict set ::cone [$inst getName] $inst
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend stack [$pin getNet]
      }
    }
  }
}
set targets {}
foreach inst $new_registers {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend targets $pin
    }
  }
}
dict for {key inst} $changed_registers {
  lappend targets [$inst findITerm D]
}
foreach pin $targets {
  walk_cone [$pin getNet]
}
puts "ECO: [dict size $cone] gates in the cones"

# New cells
# New flops become the kit's scan flops, as the frozen flow's scan_replace
# made them. Gates get the prefix eco_, since their names would clash.
set db [ord::get_db]
set created [dict create]
set created_main [dict create]
set touched [dict create]
set removed {}
proc new_name {base} {
  set name $base
  set count 0
  while {[[ord::get_db_block] findInst $name] ne "NULL"} {
    set name ${base}_[incr count]
  }
  return $name
}
foreach inst $new_registers {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfr} $master_name]} {
    regsub {^sg13g2_d} $master_name sg13g2_sd master_name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name for [$inst getName]."
  }
  set main_inst [odb::dbInst_create $block $master [$inst getName]]
  dict set created [$inst getName] $main_inst
  dict set created_main [$main_inst getName] $main_inst
}
dict for {name inst} $cone {
  set master [$db findMaster [[$inst getMaster] getName]]
  set main_name [new_name eco[string map {\\ {} [ _ ] _ . _ $ _} [string trimright $name _]]]
  set main_inst [odb::dbInst_create $block $master $main_name]
  dict set created $name $main_inst
  dict set created_main $main_name $main_inst
}

# Nets driven by new cells. A net keeps its patched name where that is free.
set net_map [dict create]
set new_nets [dict create]
set net_count 0
dict for {name main_inst} $created {
  set inst [$patched_block findInst $name]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    if {[string index $net_name 0] eq "_" || [$block findNet $net_name] ne "NULL"
        || [$block findInst $net_name] ne "NULL"} {
      set net_name eco_net_[incr net_count]
      while {[$block findNet $net_name] ne "NULL"} {
        set net_name eco_net_[incr net_count]
      }
    }
    set main_net [odb::dbNet_create $block $net_name]
    [$main_inst findITerm [[$pin getMTerm] getName]] connect $main_net
    dict set net_map [$net getName] $main_net
    dict set new_nets $net_name 1
  }
}

# Loads on a patched net: a new net, a frozen net found at its register, port
# or macro, or a tie cell of its own for a constant.
set tie_count 0
proc attach {main_pin net} {
  if {[dict exists $::net_map [$net getName]]} {
    $main_pin connect [dict get $::net_map [$net getName]]
    return
  }
  set source [driver $net]
  lassign $source kind object
  set equivalent [frozen_equivalent $net]
  if {$kind eq "pin" && [is_tie [[$object getInst] getMaster]]} {
    set equivalent NULL
  }
  if {$equivalent ne "NULL"} {
    set main_net $equivalent
  } elseif {$kind eq "port"} {
    set main_net [tree_root [[[ord::get_db_block] findBTerm [$object getName]] getNet]]
  } elseif {$kind eq "pin" && [is_tie [[$object getInst] getMaster]]} {
    set master [[$object getInst] getMaster]
    set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [$master getName]] \
      [new_name eco_tie_[incr ::tie_count]]]
    set main_net [odb::dbNet_create [ord::get_db_block] [$tie getName]_net]
    [$tie findITerm [[$object getMTerm] getName]] connect $main_net
    dict set ::created_main [$tie getName] $tie
  } elseif {$kind eq "pin"} {
    set key [register_key [$object getInst]]
    if {![dict exists $::frozen_registers $key]} {
      error "ECO: leaf [[$object getInst] getName] has no register in the frozen database."
    }
    set leaf [[dict get $::frozen_registers $key] findITerm [[$object getMTerm] getName]]
    if {$leaf eq "NULL" || [$leaf getNet] eq "NULL"} {
      error "ECO: leaf $key/[[$object getMTerm] getName] is open in the frozen database."
    }
    set main_net [tree_root [$leaf getNet]]
  } else {
    error "ECO: patched net [$net getName] has no driver."
  }
  $main_pin connect $main_net
  dict set ::touched [$main_net getName] $main_net
}
dict for {name main_inst} $created {
  set inst [$patched_block findInst $name]
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      attach [$main_inst findITerm [[$pin getMTerm] getName]] [$pin getNet]
    }
  }
}

# New flops shift when scan_en is high, as every frozen flop does.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $new_registers {
  set main_inst [dict get $created [$inst getName]]
  if {[$main_inst findITerm SCE] ne "NULL" && [$inst findITerm SCE] eq "NULL"} {
    [$main_inst findITerm SCE] connect $scan_enable
    dict set touched [$scan_enable getName] $scan_enable
  }
}

# Changed registers take their new D cone.
set old_nets {}
dict for {key inst} $changed_registers {
  set main_pin [[dict get $frozen_registers $key] findITerm D]
  set old_net [$main_pin getNet]
  lappend old_nets $old_net
  dict set touched [$old_net getName] $old_net
  $main_pin disconnect
  attach $main_pin [[$inst findITerm D] getNet]
}

# Sweep
# Gates that fed only the old cones go, with the antenna diodes on their nets.
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads $net] > 0} {
    continue
  }
  set source [driver $net]
  if {[lindex $source 0] eq "pin"} {
    set inst [[lindex $source 1] getInst]
    if {[is_state [$inst getMaster]] || [dict exists $created_main [$inst getName]]} {
      continue
    }
    set dead 1
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net && [loads [$pin getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        dict set touched [[$pin getNet] getName] [$pin getNet]
        lappend queue [[$pin getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach pin [$net getITerms] {
    lappend removed [[$pin getInst] getName]
    odb::dbInst_destroy [$pin getInst]
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO: [dict size $created_main] cells added, [llength $removed] cells swept"

# Placement estimate
# Each new cell goes to the weighted mean of the pins it connects to, repeated
# so that cells between new cells settle too. Frozen pins weigh three times a
# new cell's, which keeps each clamp beside its own bank. Clock, reset and
# scan pins and wide nets don't pull, because their drivers are far from the
# logic they serve. A new flop's data input doesn't pull either. The ceiling
# register's output runs to both clamps in the same cycle, while its input
# comes from a decode register with the whole cycle to spare, so the flops
# sit between the two clamps and the long wire is on their input. With the
# flops beside the decode, sign-off read the clamp path at -0.771 ns at slow.
set core [$block getCoreArea]
set spot [dict create]
set infrastructure {CLK RESET_B SET_B SCE SCD}
proc anchors {inst} {
  set points {}
  # A new clock gate sits among the flops that it clocks, so that the long
  # wire is on its enable, which has the cycle to spare, and not on the gated
  # clock. With the gate at its enable decode (lane-eco-2), its gated clock ran
  # 1.2 mm and reached the flops 1.08 ns after the registers' mean.
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    foreach other [[$gated getNet] getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && [dict exists $::spot [$owner getName]]} {
        lappend points [concat [dict get $::spot [$owner getName]] 1]
      }
    }
    return $points
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ni {SIGNAL CLOCK}
        || [[$pin getMTerm] getName] in $::infrastructure
        || ([[$inst getMaster] isSequential] && [[$pin getMTerm] getName] eq "D")
        || [llength [$net getITerms]] + [llength [$net getBTerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [is_diode $owner]} {
        continue
      }
      if {[dict exists $::spot [$owner getName]]} {
        lappend points [concat [dict get $::spot [$owner getName]] 1]
      } elseif {![dict exists $::created_main [$owner getName]]} {
        lappend points [concat [pin_location $other] 3]
      }
    }
    foreach port [$net getBTerms] {
      lappend points [concat [pin_location $port] 3]
    }
  }
  return $points
}
for {set round 0} {$round < 40} {incr round} {
  dict for {name inst} $created_main {
    set points [anchors $inst]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    set weight 0
    foreach point $points {
      lassign $point px py pw
      incr x [expr {$pw * $px}]
      incr y [expr {$pw * $py}]
      incr weight $pw
    }
    dict set spot $name [list [expr {$x / $weight}] [expr {$y / $weight}]]
  }
}
dict for {name inst} $created_main {
  if {![dict exists $spot $name]} {
    error "ECO: no connection places $name."
  }
}

# Branches
# A new load on a frozen net joins the nearest branch of that net's buffer
# tree that keeps a load to spare after it, because the kit's fanout limit of
# 8 binds there and antenna repair may still add a diode. This keeps clock,
# reset and scan enable pins on their trees, which the tree builder doesn't
# build again, and leaves repair the new nets alone.
proc branches {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach pin [[lindex $nets $index] getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}
# A new clock gate's clock input instead takes the branch whose arrival,
# with the gate and its buffer after it, brings the gated flops nearest the
# registers' mean, among branches within reach of the gate. The gate and its
# sg13g2_buf_16 take 0.64 ns at slow from the gate's clock input to the
# flops, as lane-eco-3's first route measured with the gate beside them
# (OpenRCX); with the gate at its decode (lane-eco-2) they took 1.56 ns.
set gate_delay 0.64
proc clock_tap {root x y} {
  set best {}
  foreach net [branches $root] {
    if {[fanout $net] >= 7 || ![dict exists $::clock_arrivals [$net getName]]} {
      continue
    }
    set distance {}
    foreach other [$net getITerms] {
      if {[dict exists $::created_main [[$other getInst] getName]]} {
        continue
      }
      lassign [pin_location $other] ox oy
      set here [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
      }
    }
    if {$distance eq ""} {
      continue
    }
    # 1 ns per mm of distance, so that a near branch wins between two alike
    set cost [expr {abs([dict get $::clock_arrivals [$net getName]] + $::gate_delay - $::clock_mean)
                    + $distance / 1.0e6}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $net $distance]
    }
  }
  return $best
}
set moved_pins 0
set tapped_pins 0
set tap_count 0
set taps [dict create]
set tap_reach 200000
set tap_master [$db findMaster sg13g2_buf_4]
dict for {name inst} $created_main {
  foreach pin [$inst getITerms] {
    set root [$pin getNet]
    if {$root eq "NULL" || ![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SCD"
        || [dict exists $new_nets [$root getName]] || [string match eco_tie_* [$root getName]]} {
      continue
    }
    lassign [dict get $spot $name] x y
    if {[[$pin getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
      set best [clock_tap $root $x $y]
      if {![llength $best]} {
        error "ECO: no branch of [$root getName] has room for [$inst getName]/CLK."
      }
      lassign $best cost net distance
      puts [format "ECO: %s/CLK on %s, arrival %.3f ns at slow, %.0f um away, flops estimated at %.3f against a mean of %.3f" \
        [$inst getName] [$net getName] [dict get $clock_arrivals [$net getName]] [expr {$distance / 1000.0}] \
        [expr {[dict get $clock_arrivals [$net getName]] + $gate_delay}] $clock_mean]
      if {$net ne $root} {
        $pin disconnect
        $pin connect $net
        dict set touched [$net getName] $net
        incr moved_pins
      }
      continue
    }
    set best {}
    foreach net [branches $root] {
      if {[fanout $net] >= 7} {
        continue
      }
      foreach other [$net getITerms] {
        if {![$other isInputSignal] || [dict exists $created_main [[$other getInst] getName]]
            || [regexp {^sg13g2_buf_} [[[$other getInst] getMaster] getName]]} {
          continue
        }
        lassign [pin_location $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $net [list $ox $oy]]
        }
      }
    }
    set pin_name [[$pin getMTerm] getName]
    if {![llength $best]} {
      if {$pin_name in {CLK RESET_B SET_B SCE}} {
        error "ECO: no branch of [$root getName] has room for [$inst getName]/$pin_name."
      }
      continue
    }
    lassign $best distance net location
    # A reset or test-enable pin whose nearest branch with room is far off
    # takes a buffer of its own beside that branch, so that the long wire
    # hangs on the buffer and not on the frozen tree: the new clock gate's
    # test enable once joined the scan_mode input's own net 1.1 mm away, and
    # slowed the reset bypass behind it by 0.59 ns. Such pins share a buffer
    # up to 6 loads.
    if {$pin_name in {RESET_B SET_B SCE} && $distance > $tap_reach} {
      set key [$net getName]
      if {![dict exists $taps $key] || [fanout [dict get $taps $key]] >= 6} {
        set tap [odb::dbInst_create $block $tap_master [new_name eco_tap_[incr tap_count]]]
        set tap_net [odb::dbNet_create $block [$tap getName]_net]
        [$tap findITerm A] connect $net
        [$tap findITerm X] connect $tap_net
        dict set spot [$tap getName] $location
        dict set created_main [$tap getName] $tap
        dict set new_nets [$tap_net getName] 1
        dict set taps $key $tap_net
        dict set touched [$net getName] $net
        puts [format "ECO: %s on %s through %s, %.0f um from the nearest branch with room" \
          $pin_name [$net getName] [$tap getName] [expr {$distance / 1000.0}]]
      }
      $pin disconnect
      $pin connect [dict get $taps $key]
      incr tapped_pins
      continue
    }
    if {$net ne $root} {
      $pin disconnect
      $pin connect $net
      dict set touched [$net getName] $net
      incr moved_pins
    }
  }
}
puts "ECO: $moved_pins pins moved from the roots of frozen nets to branches, $tapped_pins through $tap_count buffers of their own"

# New gated clocks
# A new clock gate with more than 8 flops drives them through buffers of the
# tree builder's own type, 8 flops each, grouped from west to east.
set clock_buffer {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    lassign [driver $net] kind source
    if {$kind eq "pin"} {
      set clock_buffer [[$source getInst] getMaster]
      break
    }
  }
}
dict for {name inst} $created_main {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL" || [loads [$gated getNet]] <= 8} {
    continue
  }
  set sinks {}
  foreach pin [[$gated getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks [list [lindex [dict get $spot [[$pin getInst] getName]] 0] $pin]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set buffer [odb::dbInst_create $block $clock_buffer [new_name [$inst getName]_buffer_$group]]
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$gated getNet]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    foreach member $members {
      set pin [lindex $member 1]
      $pin disconnect
      $pin connect $net
      lassign [dict get $spot [[$pin getInst] getName]] sx sy
      incr x $sx
      incr y $sy
    }
    dict set spot [$buffer getName] [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    dict set created_main [$buffer getName] $buffer
  }
  [$gated getNet] setSigType CLOCK
  puts "ECO: [$inst getName] drives [llength $sinks] flops through $groups buffers"
}

# Scan
# The new flops go on one existing chain, just ahead of its scan_out pin, in
# nearest-neighbour order from the chain's last flop. The chain taken is the
# one whose last flop is nearest to them.
set flops {}
dict for {name inst} $created_main {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops]} {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [dict get $spot [$flop getName]] fx fy
    incr x $fx
    incr y $fy
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set best {}
  foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
      continue
    }
    set sink $port
    lassign [driver [$port getNet]] kind source
    while {$kind eq "pin" && [[$source getInst] findITerm SCD] eq "NULL"} {
      set through [$source getInst]
      set sink {}
      foreach pin [$through getITerms] {
        if {[$pin isInputSignal]} {
          set sink $pin
        }
      }
      lassign [driver [$sink getNet]] kind source
    }
    if {$kind ne "pin"} {
      error "ECO: scan_out\[$chain\] traces back to no flop."
    }
    lassign [pin_location $source] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $chain $source $sink]
    }
  }
  lassign $best distance chain last sink
  set previous $last
  lassign [pin_location $last] px py
  set order {}
  set left $flops
  while {[llength $left]} {
    set nearest 0
    set nearest_distance {}
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [dict get $spot [[lindex $left $index] getName]] fx fy
      set distance [expr {abs($fx - $px) + abs($fy - $py)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    set flop [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
    lappend order $flop
    [$flop findITerm SCD] connect [$previous getNet]
    dict set touched [[$previous getNet] getName] [$previous getNet]
    set previous [$flop findITerm Q]
    lassign [dict get $spot [$flop getName]] px py
  }
  set chain_net [$sink getNet]
  dict set touched [$chain_net getName] $chain_net
  $sink disconnect
  $sink connect [$previous getNet]
  puts "ECO: [llength $order] flops on chain $chain after [[$last getInst] getName]"
  set chain_file [open $::env(REPORTS_DIR)/eco_chain.txt w]
  puts $chain_file "chain $chain"
  puts $chain_file "after [[$last getInst] getName]"
  foreach flop $order {
    puts $chain_file "flop [$flop getName]"
  }
  close $chain_file
}

# Legalization
# Every frozen cell is locked while the new ones find free sites near their
# estimates, and gets its own status back afterwards.
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $created_main [$inst getName]]} {
    set master [$inst getMaster]
    lassign [dict get $spot [$inst getName]] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  } else {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# displacement from the estimates, for the record
set displacement {}
dict for {name inst} $created_main {
  lassign [dict get $spot $name] x y
  set box [$inst getBBox]
  lappend displacement [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / 1000.0}]
}
set displacement [lsort -real $displacement]
puts [format "ECO: new cells placed %.1f um from their estimates at the median, %.1f um at most" \
  [lindex $displacement [expr {[llength $displacement] / 2}]] [lindex $displacement end]]
global_connect

# Global route of every net whose pins changed
dict for {name inst} $created_main {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set touched [[$pin getNet] getName] [$pin getNet]
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "ECO: [dict size $touched] nets to route, $rerouted of them with old wires"

# lists for the record and for the frozen check
set out [open $::env(REPORTS_DIR)/eco_cells.txt w]
dict for {name inst} $created_main {
  puts $out "added $name [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $out "removed $name"
}
dict for {key inst} $changed_registers {
  puts $out "changed $key"
}
close $out

write_db $::env(RESULTS_DIR)/eco_1_patch.odb
file copy -force $::env(FROZEN_RESULTS)/6_final.sdc $::env(RESULTS_DIR)/eco_1_patch.sdc
