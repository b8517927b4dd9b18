# Port buffers on the readout bus
# readout_in runs from the west edge straight into tile 0 and readout_out from tile 3 straight to the east
# edge, on the tiles' own tracks, and these nets are kept from repair (flow/top/place_pins.py). Sign-off
# wants a buffer at every port that switches: run O left all 192 readout ports without one. Each port
# gets a buffer beside the tile pin, in the rows outside the tile, so that the port's wire keeps its track
# up to the buffer and the buffer's other wire stays a few microns long. Both nets stay out of repair.
proc insert_readout_buffers {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "port_buffers: no cell $cell"
  }
  set width [$master getWidth]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSpacing]

  # The row that holds a height, and its orientation
  proc row_at {rows y} {
    foreach row $rows {
      set box [$row getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        return $row
      }
    }
    return ""
  }

  set plans {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {![string match readout_in* $name] && ![string match readout_out* $name]} {
      continue
    }
    set net [$term getNet]
    set tile_pin ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "stub_tile"} {
        set tile_pin $iterm
      }
    }
    if {$tile_pin eq "" || [llength [$net getITerms]] != 1} {
      error "port_buffers: $name does not run straight to one tile pin"
    }
    lappend plans [list $term $net $tile_pin]
  }

  # Stack the buffers of each row outward from the tile edge
  set used [dict create]
  set count 0
  foreach plan $plans {
    lassign $plan term net tile_pin
    set tile [$tile_pin getInst]
    set box [$tile getBBox]
    lassign [$tile_pin getAvgXY] found x y
    set west [string match readout_in* [$term getName]]
    set row [row_at $rows $y]
    if {$row eq ""} {
      error "port_buffers: no row at the pin of [$term getName]"
    }
    set key "[$row getName],$west"
    set rank [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    dict set used $key [expr {$rank + 1}]
    set origin [[$row getBBox] xMin]
    # Two sites of space from the tile edge, and one between buffers
    set step [expr {$width + $site}]
    if {$west} {
      set bx [expr {[$box xMin] - 2 * $site - ($rank + 1) * $step + $site}]
    } else {
      set bx [expr {[$box xMax] + 2 * $site + $rank * $step}]
    }
    set bx [expr {$origin + (($bx - $origin) / $site) * $site}]

    set suffix [string map {[ _ ] {}} [$term getName]]
    set buffer [odb::dbInst_create $block $master port_$suffix]
    set inner [odb::dbNet_create $block port_net_$suffix]
    $net setDoNotTouch 0
    $tile_pin disconnect
    $tile_pin connect $inner
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$west ? $net : $inner}]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect [expr {$west ? $inner : $net}]
      }
    }
    $net setDoNotTouch 1
    $inner setDoNotTouch 1
    $buffer setOrient [$row getOrient]
    $buffer setLocation $bx [[$row getBBox] yMin]
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "port_buffers: $count readout ports buffered with $cell beside the tile pins, in [dict size $used] row sides"
  return $count
}
