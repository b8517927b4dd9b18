# Timing ECO of the top
# The top runs the common ECO with a repair of slew, capacitance and fanout ahead of its setup repair.
# Before the ECO, sign-off read a 2-input NAND that drives 562 fF around an SRAM row, with a slew of
# 5.2 ns, and the paths behind it missed setup by up to 5.13 ns; timing repair alone does not mend slew.
# The repair runs once, inside the ECO's incremental global route, where the common script calls
# repair_timing -setup.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0 && ![info exists ::eco_design_repaired]} {
    set ::eco_design_repaired 1
    repair_design
    puts "eco: slew, capacitance and fanout repaired"
  }
  eco_repair_timing {*}$args
}
source flow/common/eco_timing.tcl
