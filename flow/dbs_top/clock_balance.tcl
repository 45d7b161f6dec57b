# Top clock tree balance: the register tree's branches, then the partitions'
# clock runs against the top's mean arrival

set block [ord::get_db_block]

# Tree cells and their pins
proc tree_input {inst} {
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

proc tree_output {inst} {
  foreach name {X GCLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate4sd[123]|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

# Children and sinks of every tree cell under a net, as dicts keyed by
# instance name
proc walk_tree {net parent {gated 0}} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_tree_cell $inst] && [tree_input $inst] eq $pin} {
      dict lappend ::tree_children $parent $inst
      set behind [expr {$gated || [string match *gcp* [[$inst getMaster] getName]]}]
      dict set ::tree_gated [$inst getName] $behind
      set output [[tree_output $inst] getNet]
      if {$output ne "NULL"} {
        walk_tree $output [$inst getName] $behind
      }
    } else {
      dict lappend ::tree_sinks $parent $pin
    }
  }
}

# Latest sink arrival under a tree cell less the target, memoized per pass
proc subtree_margin {name target} {
  if {[dict exists $::margins $name]} {
    return [dict get $::margins $name]
  }
  set margin 1e9
  if {[dict exists $::tree_sinks $name]} {
    foreach pin [dict get $::tree_sinks $name] {
      if {[dict exists $::sink_arrivals $pin]} {
        set margin [expr {min($margin, $target - [dict get $::sink_arrivals $pin])}]
      }
    }
  }
  if {[dict exists $::tree_children $name]} {
    foreach child [dict get $::tree_children $name] {
      set margin [expr {min($margin, [subtree_margin [$child getName] $target])}]
    }
  }
  dict set ::margins $name $margin
  return $margin
}

# Delay of each master at slow on a short clock net, refined as cells go in
set ::delay_guess [dict create sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.12 \
  sg13g2_buf_1 0.10]

# The master whose delay comes nearest the margin, passing it by 50 ps at most
proc pick_master {margin} {
  set best ""
  dict for {master delay} $::delay_guess {
    if {$delay <= $margin + 0.05
        && ($best eq "" || abs($delay - $margin) < abs([dict get $::delay_guess $best] - $margin))} {
      set best $master
    }
  }
  return $best
}

proc learn_delays {cells} {
  set samples [dict create]
  foreach cell $cells {
    set name [$cell getName]
    set delay [expr {[clock_arrival $name/X] - [clock_arrival $name/A]}]
    dict lappend samples [[$cell getMaster] getName] $delay
  }
  dict for {master delays} $samples {
    dict set ::delay_guess $master [mean $delays]
  }
}


# Register tree
# The tree builder leaves the free flops' leaves and the gated branches up to
# 0.7 ns apart at slow. Each pass delays the highest tree cells whose every
# sink is early against the target by more than 80 ps, with one delay cell
# beside the cell's input, until no cell qualifies.
set clk_root [[$block findBTerm clk] getNet]

# Far tree buffers
# Beside the staging SRAMs the tree builder left buffers of the register tree
# in the nearest free rows, up to 1.1 mm from every load that they drive, so
# that one buf_16 drove five leaf buffers at the far end of a long wire with a
# 0.75 ns edge, and those leaves came 0.3 ns after the rest. Each buffer whose
# loads' centre lies more than 200 um from it moves to that centre, the
# deepest first, and keeps the move if its flops' latest arrival comes at
# least 10 ps sooner while the latest over all flops comes no later. A second
# pass tries again the buffers whose move made a sibling's flops the latest.
proc subtree_clock_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_tree_cell $inst] && [tree_input $inst] eq $pin} {
      set output [[tree_output $inst] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[subtree_clock_pins $output]
      }
    } else {
      lappend pins $pin
    }
  }
  return $pins
}
proc latest_of {pins} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  set latest 0.0
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      set latest [expr {max($latest, [dict get $arrivals $pin])}]
    }
  }
  return $latest
}
proc load_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [[[tree_output $inst] getNet] getITerms] {
    if {[$pin getInst] ne $inst} {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set far_limit [ord::microns_to_dbu 200.0]
set depths {}
set nets [list [list $clk_root 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net depth
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![is_tree_cell $inst] || [tree_input $inst] ne $pin
        || [[tree_output $inst] getNet] eq "NULL"} {
      continue
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend depths [list $inst $depth]
    }
    lappend nets [list [[tree_output $inst] getNet] [expr {$depth + 1}]]
  }
}
set moved_buffers 0
foreach entry [concat [lsort -integer -decreasing -index 1 $depths] [lsort -integer -decreasing -index 1 $depths]] {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [load_centre $inst] centre_x centre_y
  set centre_x [expr {$centre_x - $width / 2}]
  set centre_y [expr {$centre_y - $height / 2}]
  if {abs($centre_x - $x) + abs($centre_y - $y) <= $far_limit} {
    continue
  }
  set pins [subtree_clock_pins [[tree_output $inst] getNet]]
  if {![llength $pins]} {
    continue
  }
  set before [latest_of $pins]
  set all_before [lindex [register_arrivals] end]
  $inst setLocation $centre_x $centre_y
  estimate_parasitics -placement
  set after [latest_of $pins]
  set all_after [lindex [register_arrivals] end]
  if {$after < $before - 0.01 && $all_after <= $all_before + 0.001} {
    incr moved_buffers
    set result kept
  } else {
    $inst setLocation $x $y
    estimate_parasitics -placement
    set result "moved back"
  }
  puts [format "Clock balance: %s %.0f um from its loads' centre, its flops' latest %.3f to %.3f ns, all flops' %.3f to %.3f ns, %s" \
    [$inst getName] [ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] $before $after \
    $all_before $all_after $result]
}
detailed_placement
estimate_parasitics -placement
puts "Clock balance: $moved_buffers far tree buffers moved to their loads"

set arrivals [register_arrivals]
set target [lindex $arrivals [expr {int(0.97 * ([llength $arrivals] - 1))}]]
puts [format "Clock balance: %d flops from %.3f to %.3f ns, mean %.3f ns, target %.3f ns" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals] $target]
# Late leaves
# Leaves far from the tree's centre, such as those of the SRAM capture flops,
# come up to 0.4 ns after the rest. Each free leaf whose every sink is more
# than 50 ps past the target tries the two nearest free tree nets that are
# early enough for it, with 0.1 ns to spare, straight or through a buffer half
# way, and takes the earliest result.
# The passes below delay a leaf that is now early. Gated branches stay behind
# their gates.
proc leaf_mean {name} {
  set values {}
  foreach pin [dict get $::tree_sinks $name] {
    if {[dict exists $::sink_arrivals $pin]} {
      lappend values [dict get $::sink_arrivals $pin]
    }
  }
  return $values
}
proc refresh_tree {root} {
  set ::tree_children [dict create]
  set ::tree_sinks [dict create]
  set ::tree_gated [dict create]
  set ::margins [dict create]
  set ::sink_arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set ::sink_arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  walk_tree $root root
}
refresh_tree $clk_root
set late {}
dict for {name pins} $::tree_sinks {
  set values [leaf_mean $name]
  if {$name ne "root" && ![dict get $::tree_gated $name] && ![dict exists $::tree_children $name] && [llength $values]
      && [tcl::mathfunc::min {*}$values] > $target + 0.05} {
    lappend late [list $name [mean $values]]
  }
}
set moved 0
foreach entry $late {
  lassign $entry name before
  set leaf [$block findInst $name]
  set input [tree_input $leaf]
  set old_net [$input getNet]
  set needed [expr {[clock_arrival $name/[[$input getMTerm] getName]] - ($before - $target) - 0.1}]
  lassign [$leaf getLocation] leaf_x leaf_y
  set ranked {}
  dict for {parent children} $::tree_children {
    foreach child $children {
      set output [[tree_output $child] getNet]
      if {$output eq "NULL" || $output eq $old_net || $child eq $leaf || [dict get $::tree_gated [$child getName]]} {
        continue
      }
      set pin_name [$child getName]/[[[tree_output $child] getMTerm] getName]
      if {[clock_arrival $pin_name] > $needed} {
        continue
      }
      lassign [$child getLocation] x y
      lappend ranked [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $output]
    }
  }
  set after $before
  set chosen {}
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 1] {
    lassign $candidate distance tap
    foreach relay {0 1} {
      set cell ""
      $input disconnect
      if {$relay} {
        lassign [[$tap getFirstOutput] getAvgXY] found tap_x tap_y
        set cell [insert_delay $tap {} sg13g2_buf_16 ${name}_relay [expr {($tap_x + $leaf_x) / 2}] \
          [expr {($tap_y + $leaf_y) / 2}]]
        $input connect [[$cell findITerm X] getNet]
      } else {
        $input connect $tap
      }
      estimate_parasitics -placement
      refresh_tree $clk_root
      set trial [mean [leaf_mean $name]]
      if {$trial < $after && $trial > $target - 0.8} {
        set after $trial
        set chosen [list $tap $relay]
      }
      $input disconnect
      if {$cell ne ""} {
        remove_delay $cell
      }
    }
  }
  if {[llength $chosen]} {
    lassign $chosen tap relay
    if {$relay} {
      lassign [[$tap getFirstOutput] getAvgXY] found tap_x tap_y
      set cell [insert_delay $tap {} sg13g2_buf_16 ${name}_relay [expr {($tap_x + $leaf_x) / 2}] \
        [expr {($tap_y + $leaf_y) / 2}]]
      $input connect [[$cell findITerm X] getNet]
    } else {
      $input connect $tap
    }
    incr moved
  } else {
    $input connect $old_net
  }
  estimate_parasitics -placement
  refresh_tree $clk_root
  puts [format "Clock balance: leaf %s from %.3f to %.3f ns" $name $before $after]
}
puts "Clock balance: $moved of [llength $late] late leaves moved to earlier taps"

set balance_cells {}
for {set pass 0} {$pass < 8} {incr pass} {
  refresh_tree $clk_root
  set queue [dict get $::tree_children root]
  set added {}
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$inst getName]
    set margin [subtree_margin $name $target]
    if {$margin > 1e8} {
      continue
    }
    set master [pick_master $margin]
    if {$margin > 0.08 && $master ne ""} {
      set pin [tree_input $inst]
      lassign [$inst getLocation] x y
      lappend added [insert_delay [$pin getNet] [list $pin] $master \
        [string map {\\ {} . _ [ _ ] _} $name]_balance_$pass $x $y]
      continue
    }
    if {[dict exists $::tree_children $name]} {
      lappend queue {*}[dict get $::tree_children $name]

      # flops hung straight on a branch beside its buffers
      set sinks {}
      set early 1e9
      foreach pin [expr {[dict exists $::tree_sinks $name] ? [dict get $::tree_sinks $name] : {}}] {
        if {[dict exists $::sink_arrivals $pin]} {
          lappend sinks $pin
          set early [expr {min($early, $target - [dict get $::sink_arrivals $pin])}]
        }
      }
      set master [pick_master $early]
      if {[llength $sinks] && [llength $sinks] <= 4 && $early > 0.08 && $master ne ""} {
        lassign [$inst getLocation] x y
        lappend added [insert_delay [[tree_output $inst] getNet] $sinks $master \
          [string map {\\ {} . _ [ _ ] _} $name]_sinks_balance_$pass $x $y]
      }
    }
  }
  if {![llength $added]} {
    break
  }
  estimate_parasitics -placement
  learn_delays $added
  lappend balance_cells {*}$added
  set arrivals [register_arrivals]
  puts [format "Clock balance: pass %d, %d delay cells, flops from %.3f to %.3f ns, mean %.3f ns" \
    $pass [llength $added] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
}
# A delay cell whose flops now come more than 40 ps past the target, such as
# a sg13g2_buf_1 that drives one far flop at 0.2 ns where 0.1 ns was
# learnt, takes the faster master that brings its latest flop nearest the
# target.
set trimmed 0
foreach cell $balance_cells {
  set pins [subtree_clock_pins [[tree_output $cell] getNet]]
  set latest [latest_of $pins]
  if {$latest <= $target + 0.04} {
    continue
  }
  set original [[$cell getMaster] getName]
  set chosen $original
  set best $latest
  foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    $cell swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set trial [latest_of $pins]
    if {abs($trial - $target) < abs($best - $target)} {
      set best $trial
      set chosen $master
    }
  }
  $cell swapMaster [[ord::get_db] findMaster $chosen]
  estimate_parasitics -placement
  if {$chosen ne $original} {
    incr trimmed
  }
  puts [format "Clock balance: %s latest flop %.3f ns, %.3f ns past the target, %s to %s, latest %.3f ns" \
    [$cell getName] $latest [expr {$latest - $target}] $original $chosen $best]
}
puts "Clock balance: [llength $balance_cells] delay cells in the register tree, $trimmed of them on faster masters"

# Partition clock runs
# Each partition's clk pin gets its own run of buffers from the clock port,
# along the channel beside the partition's west edge, about every 700 um and
# with the last one beside the pin. A buffer's own delay is most of a stage's
# (0.15 ns at slow against 10 ps of wire for 300 um), so the runs take few. The register tree and the runs are then
# delayed against each other until every partition's flops, at the pin's
# arrival plus the partition's mean insertion for the pin's slew, meet the
# top's mean within 50 ps.

set run_step [ord::microns_to_dbu 700.0]
set channel [ord::microns_to_dbu 30.0]
set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin])}]
set lane_runs {}
foreach entry $::lane_clock_pins {
  lassign $entry pin net_name
  set lane [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set corner_x [expr {$pin_x - $channel}]
  set points {}
  set length [expr {abs($corner_x - $port_x) + abs($pin_y - $port_y)}]
  set count [expr {max(1, int(ceil(double($length) / $run_step)))}]
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$index * $length / $count}]
    set horizontal [expr {abs($corner_x - $port_x)}]
    if {$distance <= $horizontal} {
      set x [expr {$port_x + ($corner_x > $port_x ? $distance : -$distance)}]
      set y $port_y
    } else {
      set x $corner_x
      set y [expr {$port_y + ($pin_y > $port_y ? 1 : -1) * ($distance - $horizontal)}]
    }
    lappend points [list $x $y]
  }
  lappend points [list $corner_x $pin_y]
  set net $clk_root
  set run {}
  foreach point $points index [lsearch -all $points *] {
    lassign $point x y
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${lane}_clock_run_$index]
    set output [odb::dbNet_create $block ${lane}_clock_run_${index}_out]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend run $cell
    set net $output
  }
  $pin connect $net
  dict set lane_runs $lane $run
}
detailed_placement
estimate_parasitics -placement


# Register tree delayed at its roots while the latest partition is late, and
# each run at its start while its partition is early. The delay cells sit
# beside the cell that they feed, so that each drives a short net.
set register_roots {}
foreach pin [$clk_root getITerms] {
  if {[$pin isInputSignal] && ![string match *_clock_run_* [[$pin getInst] getName]]} {
    lappend register_roots $pin
  }
}
set ::lanes [dict keys $lane_runs]
proc latest_lane {} {
  return [tcl::mathfunc::max {*}[dict values [lane_offsets $::lanes]]]
}
for {set round 0} {$round < 10} {incr round} {
  set latest [latest_lane]
  puts [format "Partition clock: register tree round %d, latest partition %.3f ns after the top's mean" $round $latest]
  if {$latest < 0.05} {
    break
  }
  set groups {}
  foreach pin $register_roots {
    lassign [[$pin getInst] getLocation] x y
    lappend groups [list [$pin getNet] [list $pin] $x $y]
  }
  lassign [trial_delay $groups clk_register_delay_$round latest_lane \
    [dict keys $::delay_guess] 1] latest cells
  if {![llength $cells]} {
    break
  }
  set register_roots [lmap cell $cells { $cell findITerm A }]
}

foreach lane $::lanes {
  set start [[lindex [dict get $lane_runs $lane] 0] findITerm A]
  set count 0
  while {$count < 10 && [lane_offset_of $lane] < -0.05} {
    lassign [[$start getInst] getLocation] x y
    lassign [trial_delay [list [list [$start getNet] [list $start] $x $y]] ${lane}_clock_delay_$count \
      [list lane_offset_of $lane] [dict keys $::delay_guess] 1] offset cells
    if {![llength $cells]} {
      break
    }
    set start [[lindex $cells 0] findITerm A]
    incr count
  }
  puts [format "Partition clock: %s/clk at %.3f ns through %d buffers and %d delay cells, flops %.3f ns from the top's mean" \
    $lane [clock_arrival $lane/clk] [llength [dict get $lane_runs $lane]] $count [lane_offset_of $lane]]
}
detailed_placement
estimate_parasitics -placement
