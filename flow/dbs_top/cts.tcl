# Balanced clock trees, early staging SRAM clocks, scan order by clock leaf, then timing repair

set block [ord::get_db_block]

# The budgets name a register at the mean clock arrival, which exists only now,
# so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_levels.tcl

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
# are already built are no taps, nor the nets of the balance's delay cells and
# other cells weaker than sg13g2_buf_8: a tap's new wire, up to half a
# millimetre, slowed every flop behind a sg13g2_buf_2 by over 0.1 ns.
proc tree_taps {root} {
  set taps [list [list $root 0.0]]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {![$pin isInputSignal] || ![get_property $cell is_buffer] || [string match *_clock_buffer [$inst getName]]
          || [string match *_clock_run_* [$inst getName]] || [string match *_clock_delay_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        if {[[$inst getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
          lappend taps [list [$output getNet] [clock_arrival [$inst getName]/X]]
        }
        lappend nets [$output getNet]
      }
    }
  }
  return $taps
}

# Delay cells, tried in turn wherever a branch needs more delay
set ::delay_masters {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}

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

source $::env(TOP_FLOW_DIR)/clock_balance.tcl

set planned_lead 0.7
set buffer_delay 0.12
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu 5.0]

# Each SRAM port gets a buffer beside its clock pin, outside the row cut on the
# SRAM's pin edge. The six taps nearest to the pin among those early enough
# for the planned lead, with 0.15 ns to spare for the wire, are tried and
# measured, then a weaker or stronger cell for the buffer, so that the lead
# comes nearest 0.7 ns. A weaker cell that leaves the lead under 0.62 ns is
# not taken, since delay cells below can shorten a long lead but nothing
# lengthens a short one.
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
      if {($trial >= 0.62 || $trial > $lead) && abs($trial - $planned_lead) < abs($lead - $planned_lead)} {
        set lead $trial
        set chosen $master
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
  }
  estimate_parasitics -placement
  set lead [sram_lead $sram $port $neighbours]

  # A lead still too long takes delay cells between the tap and the buffer.
  if {$lead > $planned_lead + 0.05} {
    add_delay $tap [list [$buffer findITerm A]] $x $y ${name}_delay $sram $port $neighbours
    set lead [sram_lead $sram $port $neighbours]
  }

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

# Hold census
# Endpoints within the repair's margin of a hold miss, by where their worst
# path starts and ends, to show what the hold buffers are for
proc pin_class {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  if {[string match u_lane*/* $name]} {
    return partition
  }
  set cell [get_cells -of_objects $pin]
  if {[string match RM_* [get_property $cell ref_name]]} {
    return SRAM
  }
  if {[get_property $pin lib_pin_name] in {SCD SCE}} {
    return "top scan"
  }
  return "top flop"
}

proc hold_census {label} {
  set counts [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set start [pin_class [[[$path_end path] start_path] pin]]
    set end [pin_class [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    set key "$start -> $end"
    if {![dict exists $counts $key]} {
      dict set counts $key [list 0 $slack]
    }
    lassign [dict get $counts $key] count worst
    dict set counts $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
  }
  puts "Hold census $label: endpoints within $::env(HOLD_SLACK_MARGIN) ns of a miss"
  dict for {key value} $counts {
    puts [format "  %-28s %5d  worst %7.3f ns" $key {*}$value]
  }
}

hold_census "before repair"

# Repair with both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Input port hold
# Port budgets count from a register at the mean arrival, and a reading over
# the flops of both levels put that mean about 0.1 ns away from the top's own.
# Every stream input's endpoint therefore gets hold slack of 0.2 ns here, the
# flow's margin and that difference, from delay cells in front of its data pin.
set port_hold_margin 0.2
set stream_inputs [get_ports {sen*_tdata* sen*_tvalid sen*_tlast cfg_tdata* cfg_tvalid cfg_tlast rd_tready}]
set port_delays 0
for {set round 0} {$round < 4} {incr round} {
  set endpoints {}
  foreach path_end [find_timing_paths -from $stream_inputs -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $port_hold_margin] {
    lappend endpoints [get_full_name [$path_end pin]]
  }
  if {![llength $endpoints]} {
    break
  }

  # one delay cell in front of each endpoint's data pin, all timed at once
  set added {}
  foreach name $endpoints {
    set pin [sta::sta_to_db_pin [get_pins $name]]
    lassign [$pin getAvgXY] found x y
    set cell [insert_delay [$pin getNet] [list $pin] sg13g2_dlygate4sd1_1 \
      [string map {/ _ . _ [ _ ] _} $name]_hold_$round $x $y]
    lappend added [list $name $cell]
  }
  estimate_parasitics -placement

  # a cell that costs the endpoint its setup margin comes out again
  set kept 0
  foreach entry $added {
    lassign $entry name cell
    if {[get_property [get_pins $name] slack_max] < 0.5} {
      remove_delay $cell
    } else {
      incr kept
    }
  }
  estimate_parasitics -placement
  incr port_delays $kept
  puts "Port hold: round $round, [llength $endpoints] endpoints under $port_hold_margin ns, $kept delay cells kept"
  if {!$kept} {
    break
  }
}
set worst_port_hold [sta::time_sta_ui [[lindex [find_timing_paths -from $stream_inputs -path_delay min] 0] slack]]
puts [format "Port hold: worst %.3f ns from a stream input" $worst_port_hold]
puts "Port hold: $port_delays delay cells"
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
  foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 \
      sg13g2_dlygate4sd3_1} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set trial [sram_lead $sram $port $neighbours]
    if {($trial >= 0.62 || $trial > $lead) && abs($trial - $planned_lead) < abs($lead - $planned_lead)} {
      set lead $trial
      set chosen $master
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $chosen]
  estimate_parasitics -placement
  if {$lead > 0.78} {
    lassign [[$buffer findITerm A] getAvgXY] found x y
    add_delay [[$buffer findITerm A] getNet] [list [$buffer findITerm A]] $x $y \
      [string map {. _} $sram]_${port}_clock_late $sram $port [sram_neighbours $sram $port]
    set lead [sram_lead $sram $port [sram_neighbours $sram $port]]
  }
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
  set lane_insertion [lane_insertion [get_property [get_pins $name/clk] slew_max]]
  puts [format "Clock: %s/clk at %.3f ns, flops at %.3f ns on the mean insertion of %.3f ns (%.3f on the view's latest), against the mean of %.3f ns" \
    $name $arrival [expr {$arrival + $lane_insertion}] $lane_insertion [expr {$arrival + $insertion}] [dict get $means clk]]
  if {abs($arrival + $lane_insertion - [dict get $means clk]) > 0.1} {
    puts [format "Clock: %s is %.3f ns off the top's mean, more than 0.1 ns" $name \
      [expr {$arrival + $lane_insertion - [dict get $means clk]}]]
  }
}
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  }
}
puts [format "Hold buffers: %d, %.0f um2" $hold_buffers $hold_area]
report_worst_slack -max
report_worst_slack -min
report_tns

# supply pins of the cells that the tree and repair added
global_connect

if {[llength $misses]} {
  error [join $misses "\n"]
}
