# Clock arrivals of both levels as the top's flow reads them

# Puts a cell of the given master between a net and the given loads of it,
# at the place given, and returns the cell. The cell and its output net need
# names of their own, since a netlist can't give one name to both.
proc insert_delay {net loads master name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType [$net getSigType]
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

# Tries each delay master in front of every group of loads (a net, its loads
# and a place) and keeps the one that brings the measured offset nearest zero
# without passing it by more than 60 ps, or none if none brings it nearer.
# With estimate set, the parasitics are estimated from placement after each
# change; without it, the parasitics read from a file stay, and the new cells'
# short nets have none. Returns the new offset and the cells put in.
proc trial_delay {groups name offset_proc masters estimate} {
  set offset [{*}$offset_proc]
  set best {}
  foreach master $masters {
    set cells {}
    foreach group $groups {
      lassign $group net loads x y
      lappend cells [insert_delay $net $loads $master ${name}_[llength $cells] $x $y]
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
    set trial [{*}$offset_proc]
    foreach cell $cells {
      remove_delay $cell
    }
    puts [format "Clock delay trial: %s %s %.3f against %.3f" $name $master $trial $offset]
    if {$trial < -0.06 && $offset > 0 || $trial > 0.06 && $offset < 0} {
      continue
    }
    if {abs($trial) < abs($offset) && (![llength $best] || abs($trial) < abs([lindex $best 0]))} {
      set best [list $trial $master]
    }
  }
  if {![llength $best]} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    return [list $offset {}]
  }
  set master [lindex $best 1]
  set cells {}
  foreach group $groups {
    lassign $group net loads x y
    lappend cells [insert_delay $net $loads $master ${name}_[llength $cells] $x $y]
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
  return [list [{*}$offset_proc] $cells]
}

# Clock arrival at a pin, latest over the corners (the slow one), in ns
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrival at the top's own flops and clock gates on clk, the SRAMs and
# partitions left out
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

# The partition's mean insertion for a slew at its clk pin, from its view's
# table (clk_slew lines), linear between the points
proc lane_insertion {slew} {
  set points $::lane_insertion_table
  lassign [lindex $points 0] low_slew low_time
  if {$slew <= $low_slew} {
    return $low_time
  }
  foreach point [lrange $points 1 end] {
    lassign $point high_slew high_time
    if {$slew <= $high_slew} {
      return [expr {$low_time + ($high_time - $low_time) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
    lassign $point low_slew low_time
  }
  return $low_time
}

set source [open $::env(TOP_LANE_INSERTION)]
set ::lane_insertion_table {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^clk_slew ([0-9.]+) ([0-9.]+)$} $line -> slew time]} {
    lappend ::lane_insertion_table [list $slew $time]
  }
}
close $source
if {[llength $::lane_insertion_table] < 2} {
  error "No insertion by input slew in $::env(TOP_LANE_INSERTION)."
}
set ::lane_insertion_table [lsort -real -index 0 $::lane_insertion_table]

# Each partition's flops against the top's mean: the pin's arrival plus the
# insertion for the pin's slew, less the mean
proc lane_offsets {lanes} {
  set top [mean [register_arrivals]]
  set offsets [dict create]
  foreach lane $lanes {
    set arrival [clock_arrival $lane/clk]
    set slew [get_property [get_pins $lane/clk] slew_max]
    dict set offsets $lane [expr {$arrival + [lane_insertion $slew] - $top}]
  }
  return $offsets
}

proc lane_offset_of {lane} {
  return [dict get [lane_offsets [list $lane]] $lane]
}
