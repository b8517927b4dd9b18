# Timing ECO of the tile
# The tile runs the common ECO with a slew repair ahead of its setup repair, made where the common script
# first calls repair_timing -setup, inside its incremental global route. Sign-off, which scales the
# extracted capacitance by 1.12 at the slow corner, read five data pins of the bounds registers at 2.535 ns
# against the limit of 2.507 ns after an ECO without it; the repair keeps ECO_SLEW_MARGIN percent of the
# slew and capacitance limits free.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0 && ![info exists ::eco_design_repaired]} {
    set ::eco_design_repaired 1
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    puts "eco: slew and capacitance repaired with a margin of $::env(ECO_SLEW_MARGIN)%"
  }
  eco_repair_timing {*}$args
}
source flow/common/eco_timing.tcl
