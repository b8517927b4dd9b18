# Global route of the repaired top
# The repair stage leaves its placement unrouted after the last legalization. This session routes it
# globally once, so that the layer and region adjustments are applied once, and times the route.
source flow/common/open.tcl
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

global_route -congestion_iterations 50 -congestion_report_file $reports/${stage}_congestion.rpt -verbose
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
