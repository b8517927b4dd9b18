# Timing ECO of the tile
# The tile runs the common ECO with a slew repair ahead of its setup repair, made where the common script
# first calls repair_timing -setup, inside its incremental global route. Sign-off, which scales the
# extracted capacitance by 1.12 at the slow corner, read five data pins of the bounds registers at 2.535 ns
# against the limit of 2.507 ns after an ECO without it; the repair keeps ECO_SLEW_MARGIN percent of the
# slew and capacitance limits free.
#
# Before that, port input buffers whose output slew exceeds ECO_PORT_SLEW at the slow corner become
# ECO_PORT_BUFFER. In run M the readout inputs' buffers (sg13g2_buf_1) drove a wire across the tile with a
# slew of 1.1 to 1.5 ns, which took 0.88 ns and raised the capture register's setup time to 0.58 ns. That
# left 0.36 to 0.50 ns of setup, under ECO_SETUP_FLOOR, so 121 hold misses kept no delay cell, and the
# weak driver let the reroute after the ECO move their hold by 0.18 ns (-0.061 ns at sign-off's fast
# corner). A stronger buffer frees setup for the delay cells and makes the wire's share of the delay small.
proc eco_port_buffers {} {
  set resized 0
  foreach cell [get_cells -quiet input*] {
    set master [get_property $cell ref_name]
    if {[lsearch -exact {sg13g2_buf_1 sg13g2_buf_2} $master] < 0} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "direction==output"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::env(ECO_PORT_SLEW)} {
      replace_cell $cell $::env(ECO_PORT_BUFFER)
      incr resized
    }
  }
  puts "eco: $resized port buffers with a slew over $::env(ECO_PORT_SLEW) ns became $::env(ECO_PORT_BUFFER)"
}
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0 && ![info exists ::eco_design_repaired]} {
    set ::eco_design_repaired 1
    eco_port_buffers
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    puts "eco: slew and capacitance repaired with a margin of $::env(ECO_SLEW_MARGIN)%"
  }
  eco_repair_timing {*}$args
}
source flow/common/eco_timing.tcl
