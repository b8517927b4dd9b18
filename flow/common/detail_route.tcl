# Detailed route
# A stage that has edited the routed design in its own session (flow/top/eco_closing.tcl) routes it there.
if {![info exists ::eco_session]} {
  source flow/common/open.tcl
}
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Take the non-default rules off the clock nets
# The tree builder gives its upper nets a rule of double spacing. In the tile the clock gates of the stub
# FIFO sit among its read multiplexers, and after 7 iterations the gated nets with the rule were the most
# frequent parties to the router's violations there. The global route has kept their tracks free.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route: non-default rules taken off $ruled nets"

# Route the wires
# The signal layers come from set_routing_layers in the session setup.
# The markers are written after every iteration, so that a run stopped before its end still shows where
# and of which kind its last violations are.
set route_options [list -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_options

# Repair antennas on the routed wires
# Each round of diodes is routed again, which can break the rule on other nets.
set round 0
while {[check_antennas] > 0 && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  puts "route: antenna repair round $round"
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin 10
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/${stage}_antennas.txt

report_design_area
write_db $::env(STAGE_OUTPUT)
