# Flat timing of dbs_top with its four dbs_lane partitions, one corner per sta session

proc stop {message} {
  puts "flat_timing: $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc need_file {label path} {
  if {![file readable $path]} {
    stop "$label: no file $path"
  }
  return $path
}

proc input_file {name {default ""}} {
  return [need_file $name [setting $name $default]]
}

set corner [setting FLAT_CORNER]
set top_netlist [input_file FLAT_TOP_NETLIST]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set lane_spef [input_file FLAT_LANE_SPEF]
set sdc [input_file FLAT_SDC flow/dbs_top/dbs_top.func.sdc]
set lanes [setting FLAT_LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set clocks [setting FLAT_CLOCKS propagated]
set report [setting FLAT_REPORT build/checks/flat_timing_$corner.rpt]

# Liberty of the corner
# Each corner has a session of its own, because with several corners loaded a
# macro's clock-to-output takes the slow corner's value in every view. The
# standard cells come from the flow's platform, which the flow and the
# sign-off command read too. The kit's own copy is a later revision with other
# tables, and timing on it would not compare with either level's sign-off.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    stop "FLAT_CORNER is $corner, not slow or fast"
  }
}
read_liberty [need_file Liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty [need_file Liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib]
}

# Netlists, linked flat
# No black boxes: a partition that the netlists do not define must stop the run.
read_verilog $lane_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes dbs_top} message]} {
  stop "link: $message"
}
if {[catch {get_cells -quiet *}]} {
  stop "dbs_top did not link, see the warnings above"
}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1} {
    stop "the top has no instance $lane"
  }
  if {[get_property $cell ref_name] ne "dbs_lane" || ![get_property $cell is_hierarchical]} {
    stop "$lane is not a linked dbs_lane"
  }
}
set found {}
foreach cell [get_cells -quiet -filter "ref_name == dbs_lane" *] {
  lappend found [get_full_name $cell]
}
if {[lsort $found] ne [lsort $lanes]} {
  stop "the top holds dbs_lane instances [join $found], not [join $lanes]"
}

# Parasitics, the partition's once for each instance
proc read_parasitics {spef {instance ""}} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  if {$instance eq ""} {
    set failed [catch {read_spef $spef} message]
  } else {
    set failed [catch {read_spef -path $instance $spef} message]
  }
  sta::set_path_divider /
  if {$failed} {
    stop "read_spef $spef $instance: $message"
  }
}

proc read_all_parasitics {} {
  read_parasitics $::top_spef
  foreach lane $::lanes {
    read_parasitics $::lane_spef $lane
  }
}
read_all_parasitics

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Clocks
# The SDC takes its port budgets from the built tree when clock_tree_built is
# set, as in the sign-off sessions.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set core_period 8.333
set link_period 10.0
if {[catch {source [file join [file dirname $sdc] dbs_top.common.sdc]} message]} {
  stop "dbs_top.common.sdc: $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl

# Port budget reference
# The top's sign-off session holds the partitions and SRAMs as block macros, so
# its port budgets count from the register nearest the mean arrival at the
# top's own registers. Flat, every register is a leaf cell and the mean would
# take in the partitions, so we choose the same pin here and hand it to the SDC
# in port_reference.
set top [sta::top_instance]
set latencies [::clock_arrival::latencies]
set reference_lines {}
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set own {}
  set times {}
  if {[dict exists $latencies $clock]} {
    dict for {pin corners} [dict get $latencies $clock] {
      set instance [$pin instance]
      if {[$instance parent] ne $top || [string match RM_* [get_property $instance ref_name]]} {
        continue
      }
      lappend own $pin
      dict for {sta_corner time} $corners {
        dict lappend times $sta_corner $time
      }
    }
  }
  if {![llength $own]} {
    stop "$clock reaches no register of the top's own"
  }
  if {$clocks ne "propagated"} {
    continue
  }
  set means [dict map {sta_corner values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]

  # Nearest rising, upright register at every corner, ties by name
  set ranked {}
  foreach pin $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} {
      continue
    }
    set offset 0
    dict for {sta_corner time} [dict get $rising $clock] {
      set offset [expr {max($offset, abs($time - [dict get $means $sta_corner]))}]
    }
    lappend ranked [list $offset [get_full_name $pin] $time]
  }
  if {![llength $ranked]} {
    stop "$clock reaches every register of the top's own inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name latency
  set ::port_reference($clock) $name
  lappend reference_lines [format "%-9s %6d registers, mean %.3f ns, reference %s at %.3f ns" \
    $clock [llength $own] [sta::time_sta_ui [lindex [dict values $means] 0]] $name [sta::time_sta_ui $latency]]
}
if {$clocks eq "propagated"} {
  set budget_note "port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off"
} else {
  set budget_note "ideal clocks: port budgets count from the clock edge"
}
puts "flat timing: $budget_note"
foreach line $reference_lines {
  puts "  $line"
}
set periods [capture {report_clock_properties}]

# Constraints
if {[catch {source $sdc} message]} {
  stop "$sdc: $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The SDC creates the clocks again. Read its constraints back to show that
# the clocks and every budget's reference pin came through unchanged.
if {[capture {report_clock_properties}] ne $periods} {
  stop "the SDC changed the clocks:\n[capture {report_clock_properties}]"
}
set constraints [file rootname $report].sdc
file mkdir [file dirname $constraints]
write_sdc $constraints
set references [dict create]
set channel [open $constraints]
foreach line [split [read $channel] "\n"] {
  if {$clocks ne "propagated" || ![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {^set_\w+ \S+ -clock \[get_clocks \{?([^\s\}]+)\}?\] .*-reference_pin \[get_pins \{?(.*?)\}?\] \[get_ports \{?(.*?)\}?\]$} \
    $line -> clock pin port]} {
    stop "cannot read the port budget $line"
  }
  set pin [get_full_name [get_pins $pin]]
  if {![info exists ::port_reference($clock)] || $pin ne $::port_reference($clock)} {
    stop "$port counts from $pin on $clock, not from the top's reference"
  }
  dict set references $clock $port 1
}
close $channel
if {$clocks eq "propagated"} {
  foreach clock [array names ::port_reference] {
    if {![dict exists $references $clock]} {
      stop "no port budget counts from the reference of $clock"
    }
  }
  if {![dict exists $references clk cfg_tlast]} {
    stop "cfg_tlast has no input delay from the reference of clk"
  }
  puts "  cfg_tlast counts from $::port_reference(clk), as read back from $constraints"
}

# The timer keeps each net's reduced model once the SDC has asked for an
# arrival, so port loads set there reach the nets only when SPEF is read again.
read_all_parasitics

# Every net that drives a load must have parasitics. Unused outputs of the
# memories and unconnected scan inputs drive nothing and have none.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  stop "cannot read the parasitic annotation report:\n$annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [lindex $line 0]
  if {$name eq "" || [string match Found* $line] || [string match Unannotated* $line]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    # An output pin without a net gives the object NULL, which has no loads.
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "NULL"} {
      set net {}
    }
    set loads -1
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    set loads -1
  } else {
    stop "cannot find the unannotated driver $name"
  }
  if {[llength $net]} {
    incr loads [llength [get_pins -quiet -of_objects $net]]
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  if {$loads > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# Summary
proc path_ends {path_end} {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  return "$start -> [get_full_name [$path_end pin]]"
}

puts "flat timing of dbs_top at $corner, [llength $lanes] partitions, clocks $clocks"
puts "  top:       $top_netlist, $top_spef"
puts "  partition: $lane_netlist, $lane_spef"
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set worst {}
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  dict set worst $check $slack
  puts [format "%-6s WNS %9.3f ns  TNS %11.3f ns" $check $slack $total]
  set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path_end ne ""} {
    puts "       worst: [path_ends $path_end]"
  }
}

# Worst paths across each partition's boundary
file mkdir [file dirname $report]
set report_file [open $report w]
puts $report_file "Flat timing of dbs_top at $corner"
puts $report_file "\n[string toupper $budget_note 0 0]"
foreach line $reference_lines {
  puts $report_file "  $line"
}
puts [format "%-8s %-4s %-6s %9s  %s" partition way check "slack ns" "startpoint -> endpoint"]
foreach lane $lanes {
  set inputs [get_pins -quiet -filter "direction == input && name != clk" $lane/*]
  set outputs [get_pins -quiet -filter "direction == output" $lane/*]
  foreach way {in out} pins [list $inputs $outputs] {
    foreach side $sides {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts [format "%-8s %-4s %-6s %9s  %s" $lane $way $check - "no constrained path"]
        continue
      }
      set path_end [lindex $ends 0]
      set slack [sta::time_sta_ui [$path_end slack]]
      puts [format "%-8s %-4s %-6s %9.3f  %s" $lane $way $check $slack [path_ends $path_end]]
      puts $report_file "\n$lane, $way, $check"
      puts $report_file [capture {report_checks -through $pins -path_delay $side -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3}]
    }
  }
}
close $report_file
puts "paths in $report"

# Clock insertion delay of clk across both levels: the latest arrival at the
# clock pin of every flop and clock gate, grouped by level and partition. The
# SRAMs sit on early branches by design and are counted apart.
proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}
set groups [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set level top
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      set level $lane
    }
  }
  if {[string match RM_* [get_property $cell ref_name]]} {
    append level " SRAM"
  }
  dict lappend groups $level [get_property $pin arrival_max_rise]
}
if {![dict exists $groups top] || [llength [dict keys $groups]] < [llength $lanes] + 1} {
  stop "clk reaches too few groups of registers: [dict keys $groups]"
}
puts [format "%-14s %7s %8s %8s %8s" "clk arrivals" count "min ns" "max ns" "mean ns"]
set flops {}
set means {}
foreach level [lsort [dict keys $groups]] {
  set values [dict get $groups $level]
  lassign [summary $values] low high mean
  puts [format "%-14s %7d %8.3f %8.3f %8.3f" $level [llength $values] $low $high $mean]
  if {![string match "* SRAM" $level]} {
    lappend flops {*}$values
    lappend means $mean
  }
}
lassign [summary $flops] low high mean
puts [format "clk across levels: flops and clock gates from %.3f to %.3f ns (spread %.3f ns), group means within %.3f ns" \
  $low $high [expr {$high - $low}] [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

set failed 0
dict for {check slack} $worst {
  if {$slack < 0} {
    set failed 1
  }
}
puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
exit $failed
