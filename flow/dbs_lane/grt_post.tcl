# After global routing's repair: the update port nets free again, scan-input
# hold that the repair left short, and the supply pins of the cells added

foreach net $::update_port_nets {
  $net setDoNotTouch 0
}

# repair_timing can leave a hold endpoint inside its margin where it can't
# buffer the driver's net (RSZ-0064): lane-rate-2 left one scan input 7 ps
# short at sign-off's fast corner, between registers of the pipe branch and
# of the input branch of the clock tree. Each scan input (SCD) still within
# the hold margin gets a delay cell of its own in front of the pin. A scan
# input carries only the shift path, so the cell delays no functional path.
set margin $::env(HOLD_SLACK_MARGIN)
set delay_cell sg13g2_dlygate4sd1_1
set added 0
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "SCD"} {
      lappend pins $pin
    }
  }
  puts "Scan hold: round $round, [llength $pins] scan inputs within $margin ns"
  if {![llength $pins]} {
    break
  }
  global_route -start_incremental
  foreach pin $pins {
    incr added
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name scan_hold_$added -net_name scan_hold_net_$added
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "Scan hold: $added delay cells added"
report_worst_slack -min
report_worst_slack -max

global_connect
