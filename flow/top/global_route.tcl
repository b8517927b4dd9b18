# Global route, antenna and setup repair of the top
# The top's stage differs from the tile's in two ways. It repairs setup only: at the global route the top
# read -0.485 ns of hold where the clock tree had met it, and its hold repair added 1,318 delay cells, 244
# of them in the 80 um strip between the west edge and the SRAMs, where legalization then moved cells
# 97,900 um in all (up to 340 um) and the route of the result overflowed 1,845 times around the SRAMs.
# Hold is repaired by the ECO on extracted wires. And it leaves the route of the repaired placement to the
# next stage, a session of its own, because the incremental route after repair ran for over an hour on
# one thread.
source flow/common/open.tcl
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Keep the weakest buffer out of repair, as after the tree (flow/top/clock_tree.tcl): in run O the second
# ECO's repair_design buffered long nets with sg13g2_buf_1 (wire27509 and others), which drove up to 382 fF
# against 300 once routed, and the worst setup path ran through two of them at slews of 1.2 ns.
set_dont_use sg13g2_buf_1

# Route globally
global_route -congestion_iterations 50 -congestion_report_file $reports/${stage}_congestion.rpt -verbose

# Repair antennas
# The diodes go in before timing repair, because a diode and its reroute slow a long net.
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair slew, capacitance and fanout, then setup
# Setup repair keeps every buffer, because removing buffers takes out hold cells too.
repair_design
detailed_placement
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 50 -skip_buffer_removal
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
write_db $::env(STAGE_OUTPUT)
