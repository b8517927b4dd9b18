# Top routing settings

# Close the SRAM bodies to vertical global routes
# Metal2 and Metal4 are mostly blocked inside the SRAMs, and the router still pushed nets between the
# channels over the few open tracks there instead of through the column gaps. The band along the
# pin edge stays open, so that every SRAM pin keeps its access.
set pin_band 15.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] + $pin_band}] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  foreach layer {Metal2 Metal4} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}

# Let legalization reach further
# Repair at global route put a buffer of a long wire where no free site lay within the legalizer's
# default reach of 500 sites (240 um) and 100 rows, and legalization stopped with DPL-0036. The reach
# is given in microns.
if {[info commands detailed_placement_in_reach] eq ""} {
  rename detailed_placement detailed_placement_in_reach
  proc detailed_placement {args} {
    if {![llength $args]} {
      set args [list -max_displacement {1000 500}]
    }
    detailed_placement_in_reach {*}$args
  }
}

