# Global route of the repaired top
# The repair stage leaves its placement unrouted after the last legalization. This session routes it
# globally once and repairs setup again on that route: the first repair had timed the new buffers' nets
# on the old routes, and with their own routes a few weak drivers of long nets missed by up to 2.24 ns.
# The changes of this second repair are few, so they are routed incrementally.
source flow/common/open.tcl
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Keep the weakest buffer out of repair, as after the tree (flow/top/clock_tree.tcl): in run O the second
# ECO's repair_design buffered long nets with sg13g2_buf_1 (wire27509 and others), which drove up to 382 fF
# against 300 once routed, and the worst setup path ran through two of them at slews of 1.2 ns.
set_dont_use sg13g2_buf_1

global_route -congestion_iterations 50 -congestion_report_file $reports/${stage}_congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints
report_worst_slack -max -digits 3
report_tns -max -digits 3

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 50 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_repair.rpt
check_placement -verbose
check_antennas -report_file $reports/${stage}_antennas.txt

estimate_parasitics -global_routing
read_constraints
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_wire_length -net * -global_route -summary
report_design_area
write_db $::env(STAGE_OUTPUT)
