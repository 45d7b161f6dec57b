# Early staging SRAM clocks, then timing repair with port budgets counted from the tree

set block [ord::get_db_block]

# The budgets name a register at the mean clock arrival, which exists only now,
# so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, latest over the corners (the slow one), in ns
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the flops that drive one port's inputs of an SRAM or capture
# its read data
proc sram_neighbours {sram port} {
  if {$port eq "A"} {
    set inputs [get_pins "$sram/A_ADDR* $sram/A_DIN* $sram/A_MEN $sram/A_WEN"]
    set cells [get_fanin -to $inputs -flat -startpoints_only -only_cells]
  } else {
    set inputs [get_pins "$sram/B_ADDR* $sram/B_MEN $sram/B_REN"]
    set cells [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
      [get_fanout -from [get_pins $sram/B_DOUT*] -flat -endpoints_only -only_cells]]
  }
  set pins {}
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $pins]
}

proc sram_lead {sram port neighbours} {
  set arrivals {}
  foreach pin $neighbours {
    lappend arrivals [clock_arrival $pin]
  }
  return [expr {[mean $arrivals] - [clock_arrival $sram/${port}_CLK]}]
}

# Taps: the root net and the output of every buffer of the tree ahead of the
# clock gates, with the arrival at the net's driver. The SRAM branches that
# are already built are no taps.
proc tree_taps {root} {
  set taps [list [list $root 0.0]]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {![$pin isInputSignal] || ![get_property $cell is_buffer] || [string match *_clock_buffer [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend taps [list [$output getNet] [clock_arrival [$inst getName]/X]]
        lappend nets [$output getNet]
      }
    }
  }
  return $taps
}

# Delay cells, tried in turn wherever a branch needs more delay
set ::delay_masters {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}

# Puts a cell of the given master between a net and the given loads of it,
# at the place given, and returns the cell. The cell and its output net need
# names of their own, since a netlist can't give one name to both.
proc insert_delay {net loads master name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Takes a cell of insert_delay out again and joins its loads to its input net.
proc remove_delay {cell} {
  set net [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $cell} {
      $pin disconnect
      $pin connect $net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# Adds delay between a net and some of its loads, one cell at a time, each the
# master that brings the measured lead nearest the plan, until the lead is
# within 50 ps of it or no cell brings it nearer.
proc add_delay {net loads x y prefix sram port neighbours} {
  set planned_lead 0.7
  set lead [sram_lead $sram $port $neighbours]
  set count 0
  while {abs($lead - $planned_lead) > 0.05 && $count < 6} {
    set best {}
    foreach master $::delay_masters {
      set cell [insert_delay $net $loads $master ${prefix}_$count $x $y]
      estimate_parasitics -placement
      set trial [sram_lead $sram $port $neighbours]
      remove_delay $cell
      if {![llength $best] || abs($trial - $planned_lead) < abs([lindex $best 0] - $planned_lead)} {
        set best [list $trial $master]
      }
    }
    lassign $best trial master
    if {abs($trial - $planned_lead) >= abs($lead - $planned_lead)} {
      break
    }
    set cell [insert_delay $net $loads $master ${prefix}_$count $x $y]
    set loads [list [$cell findITerm A]]
    set lead $trial
    incr count
  }
  estimate_parasitics -placement
  return $count
}

set planned_lead 0.7
set buffer_delay 0.12
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu 5.0]

# Each SRAM port gets a buffer beside its clock pin, outside the row cut on the
# SRAM's pin edge. The six taps nearest to the pin among those early enough
# for the planned lead, with 0.15 ns to spare for the wire, are tried and
# measured, then a weaker or stronger cell for the buffer, so that the lead
# comes nearest 0.7 ns.
set sram_ports {}
foreach entry $::sram_clock_pins {
  lassign $entry sram_pin root_name
  set sram_inst [$sram_pin getInst]
  set sram [$sram_inst getName]
  set port [string index [[$sram_pin getMTerm] getName] 0]
  set root [$block findNet $root_name]
  set name [string map {. _} $sram]_${port}_clock
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $sram_pin connect $net
  set pin_box [$sram_pin getBBox]
  set sram_box [$sram_inst getBBox]
  if {[$sram_inst getOrient] eq "MX"} {
    set y [expr {[$sram_box yMax] + $halo + $row_height}]
  } else {
    set y [expr {[$sram_box yMin] - $halo - 2 * $row_height}]
  }
  set x [$pin_box xMin]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set neighbours [sram_neighbours $sram $port]
  set arrivals {}
  foreach pin $neighbours {
    lappend arrivals [clock_arrival $pin]
  }
  set target [expr {[mean $arrivals] - $planned_lead - $buffer_delay + 0.15}]
  set ranked {}
  foreach candidate [tree_taps $root] {
    lassign $candidate tap_net arrival
    if {$arrival > $target} {
      continue
    }
    set driver [$tap_net getFirstOutput]
    if {$driver eq "NULL"} {
      set distance 0
    } else {
      lassign [[$driver getInst] getLocation] tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    }
    lappend ranked [list $distance $tap_net]
  }
  set best {}
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 5] {
    set tap [lindex $candidate 1]
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set lead [sram_lead $sram $port $neighbours]
    [$buffer findITerm A] disconnect
    if {![llength $best] || abs($lead - $planned_lead) < abs([lindex $best 0] - $planned_lead)} {
      set best [list $lead $tap]
    }
  }
  if {![llength $best]} {
    set best [list 0.0 $root]
  }
  lassign $best lead tap
  [$buffer findITerm A] connect $tap
  if {abs($lead - $planned_lead) > 0.05} {
    set chosen [[$buffer getMaster] getName]
    if {$lead > $planned_lead} {
      set masters $::delay_masters
    } else {
      set masters {sg13g2_buf_8 sg13g2_buf_16}
    }
    foreach master $masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set trial [sram_lead $sram $port $neighbours]
      if {abs($trial - $planned_lead) < abs($lead - $planned_lead)} {
        set lead $trial
        set chosen $master
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
  }
  estimate_parasitics -placement
  set lead [sram_lead $sram $port $neighbours]

  # A link tree can be too shallow for any tap to be early enough. Delay cells
  # then go between the clock port's net and the tree of the flops, beside the
  # tree's root buffer so that they add little wire, with the SRAM's buffer on
  # the port's net. Budgets count from the flops' mean arrival, so the ports
  # lose nothing by it.
  set added 0
  if {$port eq "A" && $lead < $planned_lead - 0.05} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $root
    set tap $root
    set loads {}
    foreach pin [$root getITerms] {
      if {[$pin isInputSignal] && [$pin getInst] ne $buffer} {
        lappend loads $pin
      }
    }
    lassign [[[lindex $loads 0] getInst] getLocation] delay_x delay_y
    set added [add_delay $root $loads $delay_x $delay_y ${root_name}_delay $sram $port $neighbours]
    set lead [sram_lead $sram $port $neighbours]
  }
  lappend sram_ports [list $sram $port $buffer]
  puts [format "SRAM clock: %s/%s_CLK on %s through %s, %d delay cells ahead of the flops' tree, lead %.3f ns over %d flops" \
    $sram $port [$tap getName] [[$buffer getMaster] getName] $added $lead [llength $neighbours]]
}
detailed_placement
estimate_parasitics -placement

# Repair with both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Repair and legalization move the flops around an SRAM by a few tens of
# picoseconds, so a lead that left the 0.6 to 0.8 ns window is set again by
# the cell of the SRAM's buffer.
foreach entry $sram_ports {
  lassign $entry sram port buffer
  set neighbours [sram_neighbours $sram $port]
  set lead [sram_lead $sram $port $neighbours]
  if {$lead >= 0.62 && $lead <= 0.78} {
    continue
  }
  set chosen [[$buffer getMaster] getName]
  foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set trial [sram_lead $sram $port $neighbours]
    if {abs($trial - $planned_lead) < abs($lead - $planned_lead)} {
      set lead $trial
      set chosen $master
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $chosen]
  puts [format "SRAM clock: %s/%s_CLK set again through %s, lead %.3f ns" $sram $port $chosen $lead]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock figures at the slow corner
# Each SRAM port leads the flops around it by 0.6 to 0.8 ns. Port registers
# are counted against the mean of their clock's registers, and each partition's
# clk pin against the mean less the insertion that its timing view gives.
set misses {}
foreach entry $sram_ports {
  lassign $entry sram port buffer
  set lead [sram_lead $sram $port [sram_neighbours $sram $port]]
  puts [format "SRAM clock: %s/%s_CLK at %.3f ns, %.3f ns ahead of its flops" $sram $port \
    [clock_arrival $sram/${port}_CLK] $lead]
  if {$lead < 0.6 || $lead > 0.8} {
    lappend misses [format "SRAM clock lead of %.3f ns at %s/%s_CLK" $lead $sram $port]
  }
}

set clock_ports [dict create clk {cfg_t* rd_t* safety_status*}]
foreach link {0 1 2 3} {
  dict set clock_ports sen${link}_clk "sen${link}_t*"
}
dict for {clock ports} $clock_ports {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend arrivals [clock_arrival [get_full_name $pin]]
    }
  }
  set clock_mean [mean $arrivals]
  dict set means $clock $clock_mean
  set cells [concat \
    [get_fanout -from [get_ports -quiet $ports -filter "direction == input"] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -quiet $ports -filter "direction == output"] -flat -startpoints_only -only_cells]]
  set offset 0.0
  foreach cell [lsort -unique $cells] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      set offset [expr {max($offset, abs([clock_arrival [get_full_name $clock_pin]] - $clock_mean))}]
    }
  }
  puts [format "Clock: %s, %d flops from %.3f to %.3f ns, mean %.3f ns; port flops within %.3f ns of the mean" \
    $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $clock_mean $offset]
}

set view [open $::env(TOP_LANE_LIBS)]
set text [read $view]
close $view
if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    $text -> insertion]} {
  error "The partition's timing view gives no clock insertion."
}
foreach cell [get_cells -filter "ref_name == dbs_lane" *] {
  set name [get_full_name $cell]
  set arrival [clock_arrival $name/clk]
  puts [format "Clock: %s/clk at %.3f ns, with the view's %.3f ns of insertion %.3f ns against the mean of %.3f ns" \
    $name $arrival $insertion [expr {$arrival + $insertion}] [dict get $means clk]]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# supply pins of the cells that the tree and repair added
global_connect

if {[llength $misses]} {
  error [join $misses "\n"]
}
