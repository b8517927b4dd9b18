# Stub tile scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold test_mode high as the top does in this mode. The port only selects the top's reset bypass
# and reaches no cell in the tile.
set_case_analysis 1 [get_ports test_mode]

# Port drive, load and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Tester budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tester and top ports
# The other ports meet the tester's pins or top flops that shift at the same 40 ns, so the top's
# 10 ns tester budgets serve here too.
# scan_en is timed as a tester input, so that the scan-enable pins and the clock gates' test enables meet
# its change between the last shift and the capture. The functional paths are then timed at the shift
# clock as well, as in a capture at the shift rate.
set tester_inputs [get_ports {hit_valid hit_outer hit_last hit_column* hit_time* hit_tot* hit_index* hit_forward_*
  cfg_* stub_ready rst_n scan_in* scan_en}]
set tester_outputs [get_ports {hit_ready stub_valid stub_end stub_data* scan_out*}]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs

# Neighbour links and readout bus
# These stay flop to flop between tiles while shifting, so they keep the functional mode's hold cover
# for the 0.6 ns of skew between tiles.
set neighbour_inputs [get_ports {west_in_* east_in_* readout_in*}]
set neighbour_outputs [get_ports {west_out_* east_out_* readout_out*}]
set_input_delay {*}$outside -max 10.0 $neighbour_inputs
set_input_delay {*}$outside -min -0.65 $neighbour_inputs
set_output_delay {*}$outside -max 10.0 $neighbour_outputs
set_output_delay {*}$outside -min 0.0 $neighbour_outputs
