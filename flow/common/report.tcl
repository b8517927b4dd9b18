# Stage timing report
source flow/common/open.tcl

# Load the wire parasitics of the stage
# A placed stage is estimated from placement, a globally routed one from its routes, and a detailed
# route is extracted with the platform's rules.
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
if {$parasitics eq "extract"} {
  source flow/common/extract.tcl
  load_extracted_wires $::env(REPORT_DIR)/$::env(REPORT_STAGE).spef
} else {
  estimate_parasitics -$parasitics
}

# Read the constraints again with the wires
# The port budgets refer to the register whose clock arrival is the mean, which without wires is another one.
read_constraints

set reports $::env(REPORT_DIR)
set stage $::env(REPORT_STAGE)

# Summarize slack
puts "report: $stage at the [join $::env(CORNERS)] corner, parasitics from $parasitics"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  report_clock_skew -digits 3
}

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_hold.txt
report_checks -path_delay max -group_path_count 500 -format end -digits 3 > $reports/${stage}_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
check_setup -verbose > $reports/${stage}_check_setup.txt
