# Top placement repair and legalization
# The common step, with buffer removal off in its setup repair, so that the feedthrough buffers at the
# column gaps (flow/top/feedthroughs.tcl) stay: an estimate over the SRAM row would find them useless.
rename repair_timing common_repair_timing
proc repair_timing {args} {
  common_repair_timing {*}$args -skip_buffer_removal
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
