# Timing ECO of the top
# The top runs the common ECO with two repairs ahead of its setup repair, made where the common script
# first calls repair_timing -setup, inside its incremental global route.
#
# Slew, capacitance and fanout: before the ECO, sign-off read a 2-input NAND that drives 562 fF around an
# SRAM row, with a slew of 5.2 ns, and the paths behind it missed setup by up to 5.13 ns; timing repair
# alone does not mend slew.
#
# Clock leaves: the tree builder's buffers were legalized into the free strips beside the tiles, so that
# 242 leaf buffers stand more than 150 um from their farthest sink, and sign-off read 48 register clock
# pins over the 150 ps slew limit at the typical corner (up to 188 ps), behind sg13g2_buf_8 leaves at the
# east edge of tile 3 that drive sinks up to 880 um away. Each leaf buffer whose farthest sink lies more
# than ECO_CLOCK_LEAF_REACH away is moved to the centre of its sinks and legalized with the new cells; its
# longer input net is driven by the tree's larger buffers.
proc eco_move_clock_leaves {} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $drivers] != 1 || ![llength $sinks]} {
      continue
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set leaf 1
    set sum_x 0
    set sum_y 0
    lassign [$buffer getLocation] bx by
    set reach 0
    foreach sink $sinks {
      set inst [$sink getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set leaf 0
        break
      }
      # The sink's pin, not its instance's origin: a tile's origin lies at its far corner, and run Q's first
      # ECO moved the buffer ahead of tile 0's clock pin 930 um away from the pin
      lassign [$sink getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set reach [expr {max($reach, abs($x - $bx) + abs($y - $by))}]
    }
    if {!$leaf || [ord::dbu_to_microns $reach] <= $::env(ECO_CLOCK_LEAF_REACH)} {
      continue
    }
    set count [llength $sinks]
    $buffer setPlacementStatus PLACED
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
  puts "eco: $moved clock leaf buffers moved to their sinks"
}

rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0 && ![info exists ::eco_design_repaired]} {
    set ::eco_design_repaired 1
    # The weakest buffer stays out of repair, as after the tree: in run O this ECO's repair_design buffered
    # long nets with sg13g2_buf_1 (wire27509 and others), which drove up to 382 fF against 300 once routed.
    set_dont_use sg13g2_buf_1
    # The clock balance runs again on the extracted wires (flow/top/clock_balance.tcl), ahead of the repairs.
    if {[info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE)} {
      source flow/top/clock_balance.tcl
      # The tree stage named its chain cells clock_balance_N, so each ECO puts its stage in the names of its
      # own: with the same names, dbInst_create returned NULL and the first ECO of run Q stopped.
      rename cb_insert_chain cb_insert_chain_named
      proc cb_insert_chain {iterm count cell prefix} {
        cb_insert_chain_named $iterm $count $cell ${prefix}_[file rootname [file tail $::env(STAGE_OUTPUT)]]
      }
      balance_clock $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_BALANCE_TOLERANCE) 0
    }
    # A second ECO can repair to a transition under the kit's limits, set for this repair alone: after the
    # first ECO of run N the paths that missed setup ran through cells that drove 250 fF at slews of 1.1
    # to 1.7 ns (an sg13g2_mux2_1, an sg13g2_buf_1, an sg13g2_o21ai_1), within the limits of 2.5 ns.
    # The repair keeps a margin under each limit, because the new route lengthens nets: in run O the
    # SRAM outputs drove 83 to 96 fF against their 64 fF, and an SRAM data input saw 0.712 ns against
    # 0.595 ns, once the design was routed again after the ECO.
    set margin [expr {[info exists ::env(ECO_DESIGN_MARGIN)] ? $::env(ECO_DESIGN_MARGIN) : 0}]
    if {[info exists ::env(ECO_MAX_TRANSITION)] && $::env(ECO_MAX_TRANSITION) ne ""} {
      set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
      repair_design -slew_margin $margin -cap_margin $margin
      set_max_transition 100 [current_design]
      puts "eco: slew repaired to $::env(ECO_MAX_TRANSITION) ns, capacitance and fanout to their limits"
    } else {
      repair_design -slew_margin $margin -cap_margin $margin
    }
    puts "eco: slew, capacitance and fanout repaired with a margin of $margin%"
    eco_move_clock_leaves
  }
  eco_repair_timing {*}$args
}
source flow/common/eco_timing.tcl
