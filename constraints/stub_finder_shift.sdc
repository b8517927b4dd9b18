# Stub finder scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold test_mode high, because the chains shift and capture with the reset bypass on.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Tester budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Time every port but the clock and test_mode. rst_n is timed because the tester drives the bypassed reset
# in step with the clock, and scan_en so that the scan-enable pins and the clock gates' test enables meet
# its change between the last shift and the capture. The functional paths are then timed at the shift
# clock as well, as in a capture at the shift rate.
set tester_inputs [get_ports -quiet {lane_* stub_ready readout_in* scan_in* rst_n scan_en}]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
