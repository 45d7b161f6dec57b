# Routed abstract of the partition at one corner (LANE_CORNER): Liberty and LEF

set corner $::env(LANE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The views are timed from the flow's SDC less its input drivers, because
# write_timing_model folds the clock port's driver into every arc. The budgets
# in it count from the built tree.
set source [open $::env(LANE_SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
close $source
set copy $::env(OBJECTS_DIR)/dbs_lane.abstract.sdc
set target [open $copy w]
puts $target $constraints
close $target
set ::clock_tree_built 1
read_sdc $copy

# Parasitics extracted as sign-off does, and the propagated tree, so that
# every arc from clk carries the partition's insertion delay as sign-off and
# flat timing see it. The flow's own SPEF is about 30 ps short at slow.
source $::env(PROJECT_ROOT)/flow/common/signoff_rc.tcl
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef $::env(OBJECTS_DIR)/dbs_lane_$corner.spef
extract_signoff_rc $::env(TECH_LEF) $::env(PLATFORM_DIR)/rcx_patterns.rules $scale $spef
read_spef $spef
set_propagated_clock [all_clocks]

write_timing_model -library_name dbs_lane_$corner $::env(RESULTS_DIR)/dbs_lane_$corner.lib

# Mean clock insertion at the flops, which the top balances its tree to. The
# view's clock tree path gives only the extremes.
set insertion [open $::env(RESULTS_DIR)/dbs_lane_$corner.insertion w]
puts $insertion [format "clk %.4f" [mean_clock_arrival clk]]

# Plain mean over every register and clock gate but the SRAMs, as flat
# timing reads the levels, for a real edge at the clk pin. The top's buffer
# gives the pin 40 to 100 ps of slew, which adds up to 40 ps inside.
proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
foreach slew {0.00 0.04 0.08 0.15 0.30 0.50} {
  set_input_transition $slew [get_ports clk]
  puts $insertion [format "clk_slew %.2f %.4f" $slew [register_mean]]
}
set_input_transition 0 [get_ports clk]
close $insertion
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/dbs_lane.lef
