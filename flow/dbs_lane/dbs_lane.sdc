# Lane partition constraints, read by the flow and by both sign-off modes

# The shift mode sets its own figures before it reads this file.
if {![info exists clock_period]} {
  set clock_period 8.333
  set input_budget 5.0
  set output_budget 5.0
  set update_budget 7.0
}

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets
# Every port is registered on both sides, so each budget is the top's share of
# one cycle, taken from the worst of the four placements. Delays count from the
# mean clock arrival at the port registers. part_id is a strap, tied differently
# at each instance, and stays timed like the rest because it is registered on
# entry.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {
  part_id[*]
  bin_valid bin_data[*] bin_last bin_abort
  lane_upd_credit[*]
  grid_upd_valid[*] grid_upd_data[*]
  rdo_req_valid rdo_req_addr[*]
  cfg_valid cfg_data[*] cfg_last
  frm_cmd_valid frm_cmd[*]
  scan_en scan_mode scan_in[*]
}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# The update stream to the crossbar runs up to 1.95 mm of top wire and then
# through the crossbar's destination decode, so the top takes 7.0 ns of its
# cycle. The partition launches it straight from its output register, which
# leaves 8.333 - 7.0 - 0.25 = 1.08 ns for the flop and the port buffer.
set updates [get_ports {lane_upd_valid lane_upd_data[*]}]
set_output_delay {*}$outside -max $update_budget $updates
set_output_delay {*}$outside -min 0.0 $updates

# The reset is asserted asynchronously and released through our own
# synchronizer, so its paths have no hold relation to clk. They are bounded to
# one cycle from the pin, with no share for the top, whose reset is not timed
# against its arrival here.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
