# Lane partition, scan shift mode

# The tester holds scan mode and scan enable at 1 while it shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# every clock at 20 MHz, the tester's budget on every port
set clock_period 50.0
set input_budget 20.0
set output_budget 20.0
set update_budget 20.0

source [file join [file dirname [info script]] dbs_lane.sdc]
