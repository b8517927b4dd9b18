# Top global placement with feedthrough buffers across the lower SRAM row
# The first placement shows which nets have pins in both channels. Each gets a buffer at the mouth of a
# column gap (flow/top/feedthroughs.tcl), and a second placement from the first one's positions then draws
# the cells of those nets towards their gaps; global_placement -incremental places only unplaced cells
# (GPL-0156), so -skip_initial_place serves. Nets that cross only after it get buffers of their own,
# without another placement.
source flow/common/open.tcl
source flow/top/feedthroughs.tcl

set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options
insert_feedthroughs $::env(TOP_FEEDTHROUGH_CELL) ft_ $::env(TOP_FEEDTHROUGH_ROWS)
global_placement {*}$options -skip_initial_place
insert_feedthroughs $::env(TOP_FEEDTHROUGH_CELL) ft_ $::env(TOP_FEEDTHROUGH_ROWS)

# Free the buffers for legalization: repair resizes them in place, and a fixed cell that grows overlaps
# its neighbour (DPL-0033 in the first trial). They move only as far as legalization needs.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ft_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
report_design_area
write_db $::env(STAGE_OUTPUT)
