# Repair round on the routed top against the sign-off parasitics
#
# Reads the final database of the base run and the parasitics that sign-off
# extracted from it at each corner, repairs slew, capacitance, clock fanout and
# hold, routes what changed and writes 6_1_fill of this variant.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl

set start $::env(TOP_REPAIR_START)
set ::env(RESULTS_DIR) [file dirname $start]
load_design [file tail $start] 6_1_fill.sdc
set results $::env(TOP_REPAIR_RESULTS)
file mkdir $results
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc read_signoff_parasitics {} {
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(TOP_REPAIR_PARASITICS)/$name.spef
    if {![file readable $spef]} {
      error "no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
}
read_signoff_parasitics

proc report_state {label} {
  puts "repair: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before repair"

# Drivers over their limit on the sign-off parasitics
# The resizer below sizes on wire-load models (EST-0027) and passed over the
# nets that extraction puts over their capacitance or slew limit, so these
# drivers are listed here, from the report on the parasitics just read, and
# mended further down. A line of the report that names no pin stops the round.
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators
set violations [sta::redirect_string_end]
proc find_pin {block name} {
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    return [list bterm $bterm]
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return [list iterm NULL]
  }
  return [list iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]]
}
set overloaded {}
foreach line [split $violations "\n"] {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  set name [lindex $line 0]
  lassign [find_pin $block $name] kind object
  if {$object eq "NULL"} {
    error "repair: no pin $name in the database (report line: $line)"
  }
  set net [$object getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      set driver $pin
    }
  }
  if {$driver ne ""} {
    dict set overloaded [$net getName] $driver
  }
}
puts "repair: [dict size $overloaded] signal drivers over a capacitance or slew limit on the sign-off parasitics"

# Slow drivers on failing setup paths
# The resizer upsizes the cells of a failing path but can't buffer a routed
# net (RSZ-0075, makeBufferedNet failed). On top-rate-8 a refill path missed
# by 1.38 ns through a sg13g2_nand3_1 and a sg13g2_nor2_2 that each drove 85
# to 230 fF over several hundred microns with a 1.2 to 1.5 ns edge, and the
# rounds could only resize around them. Every gate on a failing setup path
# whose output edge is slower than 0.6 ns at slow gets a sg13g2_buf_8 beside
# it that takes all of its loads, further down.
set slow_drivers {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.6} {
      continue
    }
    lassign [find_pin $block [get_full_name $pin]] kind object
    if {$kind ne "iterm" || $object eq "NULL" || [[[$object getInst] getMaster] isBlock]} {
      continue
    }
    set net [$object getNet]
    if {![dict exists $overloaded [$net getName]]} {
      dict set slow_drivers [$net getName] $object
    }
  }
}
puts "repair: [dict size $slow_drivers] drivers slower than 0.6 ns on failing setup paths on the sign-off parasitics"

# A round that finds nothing to repair writes no database, and the run that it
# started from is the result.
set crowded 0
foreach net [$block getNets] {
  set outputs 0
  set loads 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr loads
    }
  }
  if {[$net getSigType] eq "CLOCK" && $outputs && $loads > 8} {
    incr crowded
  }
}
set slow_edges 0
foreach clock_pin [all_registers -clock_pins] {
  if {[get_property $clock_pin slew_max] > 0.150} {
    incr slow_edges
  }
}
# Gates near the antenna limit
# The stricter antenna deck adds the Metal1 and upper-layer areas into a
# gate's ratio, and found two hold buffers at a partition's bin inputs at 202
# against 200 that the router's check reads at 194 on Metal2 alone. Every gate
# within 10% of a cumulative limit, on the wires as they stand, gets a diode
# beside it. A line of the ratio report that names no known pin stops the round.
set ratio_report $results/antenna_ratios.rpt
check_antennas -verbose -report_file $ratio_report
set report [open $ratio_report]
set near_limit {}
set pin ""
set ratio ""
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> pin]} {
    continue
  }
  if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    continue
  }
  if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
    if {$required > 0 && $ratio ne "" && $ratio > 0.9 * $required} {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "repair: antenna report names $pin, which is not in the database"
      }
      if {[[$inst getMaster] getType] eq "CORE" && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        dict set near_limit $pin [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      }
    }
  }
}
close $report
puts "repair: [dict size $near_limit] gates within 10% of an antenna limit"

# Partition clocks on the sign-off parasitics
# The tree stage balanced each partition's flops against the top's on
# placement estimates, and the routed runs came out up to 0.23 ns faster than
# those estimates, by partition. Here each partition whose flops are more
# than 50 ps off the top's mean is counted, and mended further down.
source $::env(TOP_FLOW_DIR)/clock_levels.tcl
set lanes [lmap cell [get_cells -filter "ref_name == dbs_lane" *] { get_full_name $cell }]
set lane_misses 0
dict for {lane offset} [lane_offsets $lanes] {
  puts [format "repair: %s flops %.3f ns from the top's mean" $lane $offset]
  if {abs($offset) > 0.05} {
    incr lane_misses
  }
}

# Top clock spread on the sign-off parasitics, reported only
# The rounds leave the top's own tree as the tree stage built it. On top-rate-8
# a mend here placed relays and judged them with unrouted wires, and once
# extracted they made leaves later, so the spread grew from round to round and
# broke hold behind the partitions' readout ports.
set spread_arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
  expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? [continue] : [get_property $pin arrival_max_rise]}
}]]
puts [format "repair: top clk sinks from %.3f to %.3f ns (spread %.3f ns), mean %.3f ns" \
  [lindex $spread_arrivals 0] [lindex $spread_arrivals end] [expr {[lindex $spread_arrivals end] - [lindex $spread_arrivals 0]}] \
  [mean $spread_arrivals]]

# The router takes a net as changed only from here on, so the partition clock
# mend below, whose new nets would otherwise get no guides, comes after this.
remove_fillers
global_route -start_incremental

# Cells as they stand, to find what the repair changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Other masters keep the routed nets' parasitics; a change that gains under
# 5 ps is not made. New delay cells go beside the cell that they feed, each
# tried with every master and measured, and their short nets read without
# parasitics here.
set delay_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc latest_lane_offset {lanes} {
  return [tcl::mathfunc::max {*}[dict values [lane_offsets $lanes]]]
}
proc best_masters {cells masters measure} {
  set swaps 0
  foreach cell $cells {
    set original [[$cell getMaster] getName]
    set chosen $original
    set best [{*}$measure]
    foreach master $masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set trial [{*}$measure]
      if {abs($trial) < abs($best) - 0.005} {
        set best $trial
        set chosen $master
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $chosen]
    if {$chosen ne $original} {
      incr swaps
      puts "repair: [$cell getName] from $original to $chosen"
    }
  }
  return $swaps
}
# Loads of the clock port's net that start the register tree (with the
# staging SRAMs' branches that hang there, so that their leads stay), or one
# partition's run
proc clock_starts {pattern excludes} {
  set starts {}
  foreach pin [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set name [[$pin getInst] getName]
    set excluded 0
    foreach exclude $excludes {
      if {[string match $exclude $name]} {
        set excluded 1
      }
    }
    if {[$pin isInputSignal] && [string match $pattern $name] && !$excluded} {
      lassign [[$pin getInst] getLocation] x y
      lappend starts [list [$pin getNet] [list $pin] $x $y]
    }
  }
  return $starts
}
set clock_changes 0
set round_tag [file tail $results]

proc lane_cells {pattern} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
  }]
}
# Each partition first takes the masters of its own delay cells that bring it
# nearest the top's mean, faster ones too; a partition still late then
# delays the register tree, by other masters of its root delay cells or a new
# one; each partition then takes its delay cells' masters again, new delay
# cells at its run's start while it is early by more than 50 ps, and last a
# sg13g2_buf_8 for any of its run's buffers that brings it nearer by 5 ps.
set swap_masters [concat {sg13g2_buf_1} $delay_masters {sg13g2_buf_8 sg13g2_buf_16}]
if {$lane_misses} {
  foreach lane $lanes {
    incr clock_changes [best_masters [lane_cells ${lane}_clock_delay_*] $swap_masters [list lane_offset_of $lane]]
  }
  incr clock_changes [best_masters [lane_cells clk_register_delay_*] $swap_masters [list latest_lane_offset $lanes]]
  if {[latest_lane_offset $lanes] > 0.05} {
    lassign [trial_delay [clock_starts * {*_clock_run_* u_lane*_clock_delay_*}] clk_register_delay_$round_tag \
      [list latest_lane_offset $lanes] $delay_masters 0] latest cells
    incr clock_changes [llength $cells]
  }
  foreach lane $lanes {
    incr clock_changes [best_masters [lane_cells ${lane}_clock_delay_*] $swap_masters [list lane_offset_of $lane]]
    for {set count 0} {$count < 3 && [lane_offset_of $lane] < -0.05} {incr count} {
      lassign [trial_delay [clock_starts ${lane}_clock_* {}] ${lane}_clock_delay_${round_tag}_$count \
        [list lane_offset_of $lane] $delay_masters 0] offset cells
      if {![llength $cells]} {
        break
      }
      incr clock_changes [llength $cells]
    }
    incr clock_changes [best_masters [lane_cells ${lane}_clock_run_*] {sg13g2_buf_8 sg13g2_buf_16} \
      [list lane_offset_of $lane]]
  }
  dict for {lane offset} [lane_offsets $lanes] {
    puts [format "repair: %s flops %.3f ns from the top's mean after %d clock delay changes" \
      $lane $offset $clock_changes]
  }
}

# Fanout misses
# The static timer counts an antenna diode's input as a load, and sign-off's
# fanout item doesn't: the clk port drives 6 cells and the 12 diodes that a
# round puts beside them, which sign-off reports as a fanout of 6. Each pin that
# the timer reports over its limit is counted again here without its net's
# diodes, so that a round judges fanout as sign-off does. A line of the report
# that names no pin or limit stops the round.
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_report [sta::redirect_string_end]
set fanout_misses 0
foreach line [split $fanout_report "\n"] {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  lassign $line name limit
  lassign [find_pin $block $name] kind object
  if {$object eq "NULL" || ![string is double -strict $limit]} {
    error "repair: no pin or limit in the fanout report line: $line"
  }
  set net [$object getNet]
  set loads [llength [lsearch -all -exact [lmap term [$net getBTerms] {$term getIoType}] OUTPUT]]
  set diodes 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      continue
    }
    if {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    } else {
      incr loads
    }
  }
  if {$loads > $limit} {
    incr fanout_misses
  } else {
    puts "repair: $name drives $loads loads and $diodes antenna diodes, within its fanout limit of $limit without the diodes"
  }
}

set found [list "partition clock delay changes" $clock_changes slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout $fanout_misses "clock fanout" $crowded "clock slew" $slow_edges \
  "gates near the antenna limit" [dict size $near_limit] "hold endpoints" [sta::endpoint_violation_count min] "setup endpoints" [sta::endpoint_violation_count max]]
puts "repair: found [join [lmap {label count} $found {format "%d %s" $count $label}] {, }]"
if {[tcl::mathop::+ {*}[dict values $found]] == 0} {
  set marker [open $results/clean w]
  puts $marker "nothing to repair in $start"
  close $marker
  puts "repair: nothing to repair"
  exit
}


# Clock fanout
# The tree builder can leave a root driving more sinks than the Liberty's
# fanout limit of 8. Its loads are split by position among new buffers of the
# root's own master, one level for all of them, so the branch stays balanced.
set added_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $loads]
  set groups [expr {int(ceil([llength $sorted] / 8.0))}]
  set size [expr {int(ceil([llength $sorted] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$net getName]_split_$group"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach pin $members {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $pin disconnect
      $pin connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr added_buffers
  }
  puts "repair: [$net getName] drove [llength $loads] sinks, split over $groups buffers"
}
# Clock sinks with a slow edge
# The tree builder hung a few flops straight on a high branch, half a
# millimetre from its buffer, and their clock slew broke the 150 ps limit at
# the typical corner. Every flop whose clock slew is over 150 ps at slow here
# gets a leaf buffer beside it, shared with the others of its net.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_16]
set slow_sinks {}
foreach clock_pin [all_registers -clock_pins] {
  if {[get_property $clock_pin slew_max] > 0.150} {
    set pin [sta::sta_to_db_pin $clock_pin]
    dict lappend slow_sinks [[$pin getNet] getName] $pin
  }
}
dict for {net_name far} $slow_sinks {
  set net [$block findNet $net_name]
  set name "${net_name}_far"
  set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach pin $far {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  incr added_buffers
  puts "repair: [llength $far] flops on $net_name with a clock slew over 150 ps, given a leaf buffer"
}
puts "repair: $added_buffers clock buffers added"

# Each driver over a limit takes the next drive strength of its own cell,
# which doubles its capacitance limit (sg13g2_sdfrbp_1 to _2: 300 to 600 fF),
# or, for a partition pin or a cell without a stronger twin, a buffer beside
# it that takes all of its loads. Each slow driver takes the buffer.
set upsized 0
set buffered 0
dict for {net_name driver} [dict merge $overloaded $slow_drivers] {
  set inst [$driver getInst]
  set master [$inst getMaster]
  set stronger NULL
  if {![dict exists $slow_drivers $net_name] && ![$master isBlock]
      && [regexp {^(.*)_([0-9]+)$} [$master getName] -> family strength]} {
    set stronger [[ord::get_db] findMaster ${family}_[expr {$strength * 2}]]
  }
  if {$stronger ne "NULL" && [$inst swapMaster $stronger]} {
    incr upsized
    puts "repair: [$inst getName] [$master getName] to [$stronger getName] for $net_name"
    continue
  }
  # The buffer is made in the database: insert_buffer -net crashed here
  # (signal 11 in dbBlock::makeNewInstName) on the update-rate top.
  lassign [$driver getAvgXY] found x y
  set net [$driver getNet]
  set buffer_name [file tail $results]_drive_$buffered
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
  set loads [odb::dbNet_create $block ${buffer_name}_net]
  foreach pin [$net getITerms] {
    if {$pin ne $driver && [$pin isInputSignal]} {
      $pin disconnect
      $pin connect $loads
    }
  }
  foreach port [$net getBTerms] {
    $port connect $loads
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $loads
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
  puts "repair: buffer after [$inst getName]/[[$driver getMTerm] getName] for $net_name"
}
puts "repair: $upsized drivers upsized, $buffered buffered"

# A diode beside each gate near the antenna limit
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
dict for {name pin} $near_limit {
  set diode [odb::dbInst_create $block $diode_master [file tail $results]_antenna_margin_$index]
  [$diode findITerm A] connect [$pin getNet]
  $diode setLocation {*}[[$pin getInst] getLocation]
  $diode setPlacementStatus PLACED
  incr index
}
puts "repair: $index diodes beside gates near the antenna limit"

# Slew, capacitance, setup and hold
# A routed base read a partition output's path to a crossbar clock gate 0.19
# ns short on the sign-off parasitics, through cells that placement had sized
# for a shorter wire, so setup is repaired here too, with 50 ps in hand. Flat
# timing across both levels read a top scan stitch at fast 51 ps worse than
# the top's own sign-off did, so hold is repaired with 80 ps in hand.
repair_design -slew_margin 10 -cap_margin 10

# The resizer builds a changed net's tree from its global route, which the
# router takes over from the detailed wires. That route can miss some of the
# net's pins, and repair_timing then stops with RSZ-0074. Such a net keeps its
# detailed route, is left out of the repair as dont_touch, and the repair runs
# again, at most 10 times. Any other error stops the round.
proc repair_timing_around_broken_routes {args} {
  set kept {}
  while {1} {
    utl::teeStringBegin
    set failed [catch {repair_timing {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $output -> net_name]
        || [lsearch -exact $kept $net_name] >= 0 || [llength $kept] >= 10} {
      error "repair: repair_timing $args stopped: $message"
    }
    set_dont_touch [get_nets [string map {[ \\[ ] \\]} $net_name]]
    lappend kept $net_name
    puts "repair: net $net_name has a global route that misses some of its pins, keeps its detailed route and is left out of the repair"
  }
  foreach net_name $kept {
    unset_dont_touch [get_nets [string map {[ \\[ ] \\]} $net_name]]
  }
  puts "repair: [llength $kept] nets left out of repair_timing $args for their global routes"
}
if {[sta::endpoint_violation_count max]} {
  repair_timing_around_broken_routes -setup -setup_margin 0.05 -repair_tns 100
}
repair_timing_around_broken_routes -hold -hold_margin 0.08

# Only new and resized cells move in legalization. A buffer that the resizer
# puts over a partition can be far from a free site, hence the wide window.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {5000 1000}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
source $::env(TOP_FLOW_DIR)/connect.tcl

# Every net on a new, resized or moved cell is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [llength $changed] cells new or resized, [dict size $touched] nets to route"
global_route -end_incremental

# Detailed routing with the flow's own settings, then its antenna rounds
set route_args [list -output_drc $::env(REPORTS_DIR)/repair_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  source $::env(TOP_FLOW_DIR)/connect.tcl
  detailed_route {*}$route_args
  incr rounds
}

check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "repair: [llength $unrouted] nets left unrouted: [lrange $unrouted 0 9]"
}

filler_placement $::env(FILL_CELLS)
source $::env(TOP_FLOW_DIR)/connect.tcl

# What the round left is judged by sign-off on new parasitics. Estimates from
# the incremental guides read far worse than the layout and are not reported.
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
