# Clock arrivals at slow on the top: its flops by clock gate and tree depth,
# the partitions' and staging SRAMs' clock pins, and the stages to one pin
#
# CLOCK_ODB       top database
# CLOCK_VIEWS     folder with the partition's dbs_lane_slow.lib
# CLOCK_SPEF      slow-corner SPEF; without it, placement estimates
# CLOCK_WIRE_RC   "R C" for clock wires in the estimate (kohm/um, pF/um), or empty for the platform's
# CLOCK_TRACE     pins whose clock stages are listed
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "clock_arrivals: $name is not set"
    exit 1
  }
  return $default
}
proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    puts stderr "clock_arrivals: $name names $path, which cannot be read"
    exit 1
  }
  return $path
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty [input_file CLOCK_VIEWS]/dbs_lane_slow.lib
read_db [input_file CLOCK_ODB]
read_sdc flow/dbs_top/dbs_top.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
if {[setting CLOCK_SPEF none] ne "none"} {
  read_spef [input_file CLOCK_SPEF]
  set source "sign-off parasitics"
} else {
  set wire_rc [setting CLOCK_WIRE_RC none]
  if {$wire_rc ne "none"} {
    set_wire_rc -clock -resistance [lindex $wire_rc 0] -capacitance [lindex $wire_rc 1]
  }
  estimate_parasitics -placement
  set source "placement estimates, clock wire RC [expr {$wire_rc eq "none" ? "of the platform" : $wire_rc}]"
}
report_worst_slack -max
puts "Clock arrivals at slow on $source"

proc summary {label values} {
  if {![llength $values]} {
    puts stderr "clock_arrivals: no sinks in group $label"
    exit 1
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  puts [format "  %-30s %5d  min %.3f  p1 %.3f  mean %.3f  p99 %.3f  max %.3f" $label $count \
    [lindex $sorted 0] [lindex $sorted [expr {$count / 100}]] \
    [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted [expr {99 * $count / 100}]] [lindex $sorted end]]
}

# Each top flop: its clock gate, if any, and the number of cells from the port
set all {}
set groups [dict create]
set by_gate [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set gate ""
  set stages 0
  set at $pin
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $at] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    incr stages
    set inst [get_cells -of_objects $driver]
    if {[string match *gcp* [get_property $inst ref_name]]} {
      if {$gate eq ""} {
        set gate [get_full_name $inst]
      }
      set at [get_pins [get_full_name $inst]/CLK]
    } else {
      set at [get_pins -quiet [get_full_name $inst]/A]
      if {![llength $at]} {
        break
      }
    }
  }
  lappend all $arrival
  dict lappend groups [expr {$gate eq "" ? "free flops" : "gated flops"}] $arrival
  dict lappend groups "$stages cells from the port" $arrival
  if {$gate ne ""} {
    dict lappend by_gate $gate $arrival
  }
}
summary "top flops and gates" $all
foreach label [lsort -dictionary [dict keys $groups]] {
  summary $label [dict get $groups $label]
}
set gate_means [lmap {gate values} $by_gate { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
summary "clock gates' flop means" $gate_means

puts "Clock pins of the partitions and staging SRAMs"
foreach cell [get_cells -filter "ref_name == dbs_lane" *] {
  set pin [get_pins [get_full_name $cell]/clk]
  puts [format "  %-34s %.3f ns, slew %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max]]
}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*" *] {
  foreach port {A_CLK B_CLK} {
    set pin [get_pins [get_full_name $cell]/$port]
    puts [format "  %-34s %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

# Stages to the pins asked for, from the port
foreach name [setting CLOCK_TRACE " "] {
  puts "Clock stages to $name"
  set rows {}
  set at [get_pins $name]
  while {1} {
    set net [get_nets -of_objects $at]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set distance 0
    if {[llength $driver]} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
      lassign [[sta::sta_to_db_pin $at] getAvgXY] found x1 y1
      set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000}]
    }
    lappend rows [format "  %-52s %-20s %.3f ns  slew %.3f  %5d um" [get_full_name $at] \
      [get_property [get_cells -quiet -of_objects $at] ref_name] [get_property $at arrival_max_rise] \
      [get_property $at slew_max] $distance]
    if {![llength $driver]} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set at [get_pins -quiet [get_full_name $inst]/A]
    if {![llength $at]} {
      set at [get_pins -quiet [get_full_name $inst]/CLK]
    }
    if {![llength $at]} {
      break
    }
  }
  foreach row [lreverse $rows] {
    puts $row
  }
}
