# Hold buffers and delay cells of the routed top, by the path they sit on and the step that added them

proc fail {message} {
  puts stderr "hold_cells: $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    fail "$variable names $::env($variable), which cannot be read"
  }
  return $::env($variable)
}

# Inputs and libraries
foreach variable {TOP_ODB TOP_TREE_ODB TOP_ROUTE_ODB TOP_VIEWS FLOW_HOME PDK_ROOT} {
  input_file $variable
}
set libraries [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $::env(TOP_VIEWS)/dbs_lane_slow.lib]
foreach library $libraries {
  if {![file readable $library]} {
    fail "no liberty $library"
  }
  read_liberty $library
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The partition master must be the one of the views that the top was built with.
set lef $::env(TOP_VIEWS)/dbs_lane.lef
if {![file readable $lef]} {
  fail "no partition abstract $lef"
}
set stream [open $lef]
set text [read $stream]
close $stream
set start [string first "MACRO dbs_lane" $text]
if {$start < 0 || ![regexp -start $start -line {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> lef_width lef_height]} {
  fail "no SIZE line for dbs_lane in $lef"
}
set lane_master [[ord::get_db] findMaster dbs_lane]
if {$lane_master eq "NULL"} {
  fail "$::env(TOP_ODB) holds no dbs_lane master"
}
set odb_width [expr {[$lane_master getWidth] / double($dbu)}]
set odb_height [expr {[$lane_master getHeight] / double($dbu)}]
if {abs($odb_width - $lef_width) > 0.01 || abs($odb_height - $lef_height) > 0.01} {
  fail "dbs_lane is $odb_width x $odb_height um in the database and $lef_width x $lef_height um in $lef"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) ** 2}]
}

# Buffers and registers
set buffer_masters [dict create]
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set lib_cell [get_lib_cells -quiet */$master_name]
  if {[llength $lib_cell] && [get_property [lindex $lib_cell 0] is_buffer]} {
    dict set buffer_masters $master_name 1
  }
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
if {![dict size $registers]} {
  fail "no registers found in $::env(TOP_ODB)"
}

proc is_buffer {inst} {
  return [dict exists $::buffer_masters [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [dict exists $::registers [$inst getName]]
}

# Real driver of a net, looking back through buffers. Returns a top port name
# or an instance pin.
proc real_driver {net} {
  set seen {}
  while {1} {
    if {[dict exists $seen [$net getName]]} {
      fail "buffer loop at net [$net getName]"
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      fail "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver]
    }
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input [$pin getNet]
      }
    }
    if {$input eq "NULL"} {
      fail "buffer [$inst getName] has no input net"
    }
    set net $input
  }
}

# Real loads of a net, looking forward through buffers
proc real_loads {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $pin]
      }
    }
  }
  return $loads
}

# Port group: sen0_tdata[5] is sen_tdata
proc port_group {name} {
  regsub {\[[0-9]+\]$} $name {} name
  regsub -all {[0-9]+} $name {} name
  return "port:$name"
}

# Start points of a net through combinational logic: port, partition, SRAM
# or register. Each net is looked at once.
set start_points [dict create]
proc start_points {net} {
  set name [$net getName]
  if {[dict exists $::start_points $name]} {
    return [dict get $::start_points $name]
  }
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend kinds port [port_group [$bterm getName]]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "dbs_lane"} {
      lappend kinds partition
    } elseif {[string match RM_* $master]} {
      lappend kinds SRAM
    } elseif {[is_register $inst]} {
      lappend kinds register
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend kinds {*}[start_points [$input getNet]]
        }
      }
    }
  }
  set kinds [lsort -unique $kinds]
  dict set ::start_points $name $kinds
  return $kinds
}

proc clock_net {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  return [[$pin getNet] getName]
}

# Path class, first match in this order: input port, partition edge, SRAM,
# scan stitch, other. A cell whose real driver is a gate (the enable mux in
# front of a port register, for example) is classed by the start points of
# that gate's fan-in cone.
proc path_class {inst} {
  set input NULL
  set output NULL
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      set input [$pin getNet]
    } elseif {[$pin isOutputSignal]} {
      set output [$pin getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "[$inst getName] is not connected on both sides"
  }
  lassign [real_driver $input] kind driver
  set loads [real_loads $output]
  if {![llength $loads]} {
    fail "[$inst getName] drives no load"
  }
  if {$kind eq "port"} {
    return [list "input port" [list [port_group $driver]]]
  }
  set kinds [start_points [$driver getNet]]
  set load_masters {}
  foreach entry $loads {
    lassign $entry load_kind pin
    if {$load_kind eq "pin"} {
      lappend load_masters [[[$pin getInst] getMaster] getName]
    }
  }
  if {"port" in $kinds} {
    return [list "input port" [lsearch -all -inline -glob $kinds port:*]]
  }
  if {"partition" in $kinds || "dbs_lane" in $load_masters} {
    return [list "partition edge" 0]
  }
  if {"SRAM" in $kinds || [llength [lsearch -all -glob $load_masters RM_*]]} {
    return [list SRAM 0]
  }
  set source [$driver getInst]
  if {[is_register $source]} {
    foreach entry $loads {
      lassign $entry load_kind pin
      if {$load_kind eq "pin" && [[$pin getMTerm] getName] eq "SCD" && [is_register [$pin getInst]]} {
        return [list "scan stitch" [expr {[clock_net $source] ne [clock_net [$pin getInst]]}]]
      }
    }
  }
  return [list other 0]
}

# Instance names of the earlier databases
proc instance_names {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no design"
  }
  set names [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $database
  return $names
}
set tree_names [instance_names $::env(TOP_TREE_ODB)]
set route_names [instance_names $::env(TOP_ROUTE_ODB)]

proc added_by {name} {
  if {[dict exists $::tree_names $name]} {
    return tree
  }
  if {[dict exists $::route_names $name]} {
    return route
  }
  return repair
}

# Name patterns
# Hold buffers of repair_timing are named holdN, the port hold delay cells
# <endpoint>_hold_<round>. Delay cells and buffers of the clock network are
# counted apart, each name under one pattern: the partition runs' delay cells
# carry one index from the tree stage and two from a repair round, and the
# balance cells of a leaf take _balance_N after the leaf's name, once per pass.
set hold_patterns {{^hold[0-9]+$} {_hold_[0-9]+$}}
set clock_patterns [dict create \
  "tree delay buffers (delaybuf_*)" {^delaybuf_[0-9]+_(?!.*_balance_[0-9]+$)} \
  "leaf balance delay (*_balance_*)" {_balance_[0-9]+$} \
  "register root delay (clk_register_delay_*)" {^clk_register_delay_[0-9]+(_[0-9]+)*$} \
  "partition clock runs (u_lane*_clock_run_*)" {^u_lane[0-3]_clock_run_[0-9]+$} \
  "partition clock delay (u_lane*_clock_delay_*)" {^u_lane[0-3]_clock_delay_[0-9]+(_[0-9]+)*$} \
  "link root delay (sen*_clk_delay_*)" {^sen[0-3]_clk_delay_[0-9]+$} \
  "SRAM clock buffers (*_clock_buffer)" {_clock_buffer$} \
  "SRAM clock delay (u_fifo*_clock_delay_*)" {^u_fifo[0-3]_.*_clock_delay_[0-9]+$} \
  "SRAM clock late delay (*_clock_late_*)" {_clock_late_[0-9]+$}]

set classes {"scan stitch" "input port" "partition edge" SRAM other}
foreach class $classes {
  dict set counts $class [dict create cells 0 area 0.0 tree 0 port 0 route 0 repair 0]
}
dict for {label pattern} $clock_patterns {
  dict set clock_counts $label [dict create cells 0 area 0.0 tree 0 route 0 repair 0]
}
set delay_gates_elsewhere {}
set masters [dict create]
set stitch_branches [dict create 0 0 1 0]
set port_groups [dict create]

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set clock_label ""
  dict for {label pattern} $clock_patterns {
    if {[regexp $pattern $name]} {
      if {$clock_label ne ""} {
        fail "$name matches both \"$clock_label\" and \"$label\""
      }
      set clock_label $label
    }
  }
  if {$clock_label ne ""} {
    dict with clock_counts $clock_label {
      incr cells
      set area [expr {$area + [cell_area $inst]}]
      incr [added_by $name]
    }
    continue
  }
  if {[regexp [lindex $hold_patterns 0] $name]} {
    set step [added_by $name]
  } elseif {[regexp [lindex $hold_patterns 1] $name]} {
    set step [expr {[added_by $name] eq "tree" ? "port" : [added_by $name]}]
  } else {
    if {[string match sg13g2_dlygate* $master]} {
      lappend delay_gates_elsewhere "$name ($master)"
    }
    continue
  }
  if {![is_buffer $inst]} {
    fail "$name matches a hold pattern but its cell $master is no buffer"
  }
  lassign [path_class $inst] class detail
  dict with counts $class {
    incr cells
    set area [expr {$area + [cell_area $inst]}]
    incr $step
  }
  if {$class eq "scan stitch"} {
    dict incr stitch_branches $detail
  } elseif {$class eq "input port"} {
    foreach group $detail {
      dict incr port_groups [string range $group 5 end]
    }
  }
  dict incr masters $master
}

# Report
puts "Hold buffers and delay cells of [file normalize $::env(TOP_ODB)]"
puts "Steps: tree stage (in [file tail $::env(TOP_TREE_ODB)]), port hold (*_hold_N in it), routing (in [file tail $::env(TOP_ROUTE_ODB)] only), repair rounds (in neither)"
puts [format "%-16s %6s %10s %6s %6s %6s %6s" class cells "area um2" tree port route repair]
set total [dict create cells 0 area 0.0 tree 0 port 0 route 0 repair 0]
foreach class $classes {
  set row [dict get $counts $class]
  puts [format "%-16s %6d %10.1f %6d %6d %6d %6d" $class {*}[lmap key {cells area tree port route repair} {dict get $row $key}]]
  foreach key {cells area tree port route repair} {
    dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
  }
}
puts [format "%-16s %6d %10.1f %6d %6d %6d %6d" total {*}[lmap key {cells area tree port route repair} {dict get $total $key}]]
puts [format "Scan stitch cells between flops on different clock nets: %d of %d" \
  [dict get $stitch_branches 1] [dict get $counts "scan stitch" cells]]
puts "Input port cells by port in their fan-in, one cell under each of its ports: [join [lmap {group count} [lsort -stride 2 $port_groups] {format "%s %d" $group $count}] {, }]"
puts "Cells: [join [lmap {master count} $masters {format "%d %s" $count $master}] {, }]"
puts ""
puts "Clock network delay cells, counted apart"
puts [format "%-46s %6s %10s %6s %6s %6s" pattern cells "area um2" tree route repair]
dict for {label row} $clock_counts {
  puts [format "%-46s %6d %10.1f %6d %6d %6d" $label {*}[lmap key {cells area tree route repair} {dict get $row $key}]]
}
if {[llength $delay_gates_elsewhere]} {
  puts "Delay gates matching no pattern: [join $delay_gates_elsewhere {, }]"
} else {
  puts "Delay gates matching no pattern: none"
}
