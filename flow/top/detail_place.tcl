# Top placement repair and legalization
# The common step, with buffer removal off in its setup repair, so that the feedthrough buffers at the
# column gaps (flow/top/feedthroughs.tcl) stay: an estimate over the SRAM row would find them useless.
#
# The port buffers and the fanout and slew buffers of repair_design are new cells, and a net between one
# of them and its loads can cross the lower SRAM row; global placement's feedthroughs left out the nets
# that ports drive. In run AE placement left 60 nets across the row without a feedthrough (17 behind
# input buffers, 21 behind fanout buffers). The setup repair, the first step after repair_design, therefore
# gives these nets feedthroughs first, and the nets of its own buffers after it, on the slots that global
# placement left free (flow/top/feedthroughs.tcl). The buffers are freed for legalization at the end.
source flow/top/feedthroughs.tcl
rename repair_timing common_repair_timing
proc repair_timing {args} {
  insert_feedthroughs $::env(TOP_FEEDTHROUGH_CELL) ft_ $::env(TOP_FEEDTHROUGH_ROWS)
  estimate_parasitics -placement
  common_repair_timing {*}$args -skip_buffer_removal
  insert_feedthroughs $::env(TOP_FEEDTHROUGH_CELL) ft_ $::env(TOP_FEEDTHROUGH_ROWS)
  estimate_parasitics -placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ft_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
# The readout ports get their buffers (flow/top/port_buffers.tcl) ahead of the common port buffering,
# which leaves their nets alone, since they are kept from repair.
source flow/top/port_buffers.tcl
rename buffer_ports common_buffer_ports
proc buffer_ports {args} {
  insert_readout_buffers $::env(PORT_BUFFER_CELL)
  estimate_parasitics -placement
  common_buffer_ports {*}$args
}
# The mirroring step takes its order from names (flow/top/mirroring.tcl), not from the objects' addresses.
source flow/top/mirroring.tcl
rename optimize_mirroring placer_optimize_mirroring
proc optimize_mirroring {args} {
  ordered_mirroring
}
source flow/common/detail_place.tcl
