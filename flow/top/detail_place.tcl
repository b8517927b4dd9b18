# Top placement repair and legalization
# The common step, with buffer removal off in its setup repair, so that the feedthrough buffers at the
# column gaps (flow/top/feedthroughs.tcl) stay: an estimate over the SRAM row would find them useless.
rename repair_timing common_repair_timing
proc repair_timing {args} {
  common_repair_timing {*}$args -skip_buffer_removal
}
source flow/common/detail_place.tcl
