# Route preparation
source flow/common/open.tcl
set block [ord::get_db_block]
set master [[ord::get_db] findMaster [lindex $::env(ANTENNA_CELL) 0]]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($::env(TRACK_PITCH_X) * $dbu)}]

# Protect the nets that cross a tile edge
# The tile's abstract carries no antenna values, so check_antennas cannot see a long top wire that
# ends on a tile gate, nor one that a tile drives into a top gate. Each tile input and each gate that
# a tile drives gets a diode beside it. The straight nets between tiles are a channel long and
# are left alone, but readout_in reaches tile 0 across the row end of the wider SRAM array.
proc add_diode {block master net x y name} {
  set inst [odb::dbInst_create $block $master $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set count 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "stub_tile"} {
    continue
  }
  set tile_top [[$tile getBBox] yMax]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ([$net isDoNotTouch] && [llength [$net getBTerms]] == 0)} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {[$net isDoNotTouch]} {
        set x [expr {[[$tile getBBox] xMin] - 4 * $site}]
      } else {
        set y $tile_top
      }
      add_diode $block $master $net [expr {($x / $site) * $site}] $y diode_[incr count]
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        add_diode $block $master $net $x $y diode_[incr count]
      }
    }
  }
}
puts "prepare: $count antenna cells at the tile edges"

# Protect the SRAM inputs
# The SRAM's own wiring takes up to 82 of the ratio of 200 at an input, and check_antennas leaves it
# out, so a route that joins the driver only through a higher metal can break the rule in the GDS
# while the checker passes. Each input on a driven net gets a diode just outside the SRAM edge below
# its pin. Inputs on tie nets are left out, about 2,350 of them, which would fill most of the row along
# each SRAM edge. A tie cell drives at most eight loads within TIE_MAX_SPAN, and the stricter reading of
# the GDS has found only driven inputs over the limit.
set sram_count 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || ![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - [$master getHeight]}]
    } else {
      set y [$box yMax]
    }
    add_diode $block $master $net [expr {($x / $site) * $site}] $y diode_[incr count]
    incr sram_count
  }
}
puts "prepare: $sram_count antenna cells at the SRAM inputs"

# Take the non-default rules off the clock nets
# Global routing overflowed over the SRAM rows with the tree's rule on 432 clock nets, and then dropped
# the rule one net at a time, each with a new round of 50 iterations.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "prepare: non-default rules taken off $ruled nets"

# Free the port side of the readout port buffers
# The wire from a readout port to its buffer (flow/top/port_buffers.tcl) runs about 200 um along the row
# ends, and antenna repair must be able to put a diode on it: with the net kept from repair, the global
# route stage stopped on readout_in[43] (ODB-0373). The buffer's short net to the tile pin stays kept.
set freed 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {![string match readout_* [$term getName]] || $net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match port_* [[[lindex $iterms 0] getInst] getName]]} {
    $net setDoNotTouch 0
    incr freed
  }
}
puts "prepare: $freed readout port nets freed for antenna repair"

# Connect and legalize the new cells
global_connect
detailed_placement
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
