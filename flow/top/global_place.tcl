# Top global placement with feedthrough buffers across the lower SRAM row
# The first placement shows which nets have pins in both channels. Each gets a buffer at the mouth of a
# column gap (flow/top/feedthroughs.tcl), and a second placement from the first one's positions then draws
# the cells of those nets towards their gaps; global_placement -incremental places only unplaced cells
# (GPL-0156), so -skip_initial_place serves. Nets that cross only after it get buffers of their own,
# without another placement, and placement's repair gives the nets of its new buffers theirs
# (flow/top/detail_place.tcl).
source flow/common/open.tcl
source flow/top/feedthroughs.tcl

# Keep room at the west ends of both logic channels
# The lane inputs enter there, and the stages after placement add their hold cells and repair buffers
# beside them. In run AE the clock tree stage raised the cell area within 100 um of the west edge from 65%
# to 83% of the lower channel, the second ECO to 92%, and legalization put the cells that found no room
# on the far side of the lower SRAM row, so that 122 nets with a pin west of x 250 um crossed the row
# without a feedthrough and the route took them round the SRAM. A partial blockage on each channel's
# west end caps the density that global placement reaches there; the blockages are removed before
# legalization, so that the later stages can use the room.
proc west_zones {width density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [ft_geometry] bottom top openings
  set tile_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "stub_tile" ? [[$inst getBBox] yMax] : [continue]}}]]
  set upper_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $top ? [[$inst getBBox] yMin] : [continue]}}]]
  set core [$block getCoreArea]
  set x1 [$core xMin]
  set x2 [expr {$x1 + round($width * $dbu)}]
  set zones {}
  foreach {y1 y2} [list $tile_top $bottom $top $upper_bottom] {
    set zone [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $zone setMaxDensity $density
    lappend zones $zone
    puts [format "global_place: west zone (%.2f %.2f) to (%.2f %.2f) um at most %.0f%% dense" \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $density]
  }
  return $zones
}
set zones [west_zones $::env(TOP_WEST_ZONE_WIDTH) $::env(TOP_WEST_ZONE_DENSITY)]

set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options
insert_feedthroughs $::env(TOP_FEEDTHROUGH_CELL) ft_ $::env(TOP_FEEDTHROUGH_ROWS)
global_placement {*}$options -skip_initial_place
insert_feedthroughs $::env(TOP_FEEDTHROUGH_CELL) ft_ $::env(TOP_FEEDTHROUGH_ROWS)
foreach zone $zones {
  odb::dbBlockage_destroy $zone
}

# Free the buffers for legalization: repair resizes them in place, and a fixed cell that grows overlaps
# its neighbour (DPL-0033 in the first trial). They move only as far as legalization needs.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ft_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
report_design_area
write_db $::env(STAGE_OUTPUT)
