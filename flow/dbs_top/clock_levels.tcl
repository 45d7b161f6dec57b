# Clock arrivals of both levels as the top's flow reads them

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
