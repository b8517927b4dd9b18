# Antenna values for the tile's pins
# The tile's abstract carries no antenna values, so check_antennas counts neither the gates behind a tile
# input nor the drivers behind a tile output. tile_antenna_load reads the tile's antenna view
# (flow/tile/antenna_view.py) and gives each signal pin of the tile master an antenna model:
# - an input gets its gate area; without a diode inside the tile, that area is reduced by the factor
#   (limit - internal ratio) / limit, so that the checker's cumulative limit leaves room for the
#   tile's own wiring on the net; the factor stops at TILE_ANTENNA_FLOOR;
# - an input with a diode inside the tile, and an output, get their diffusion area.
# The gate areas given stand in ::tile_antenna_gates by master/pin, for the repairs.
# It stops on a view line that it cannot read and on a pin that the master does not have.
proc tile_antenna_load {master_name view limit floor} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "tile_antenna: no master $master_name"
  }
  set layer [[$db getTech] findLayer Metal1]
  set ::tile_antenna_gates [dict create]
  set file [open $view]
  set inputs 0
  set derated 0
  set outputs 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      error "tile_antenna: cannot read '$line' in $view"
    }
    lassign $line pin direction gate diff metal ratio
    foreach value [list $gate $diff $metal $ratio] {
      if {![string is double -strict $value]} {
        error "tile_antenna: cannot read '$line' in $view"
      }
    }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "tile_antenna: $master_name has no pin $pin"
    }
    if {$gate == 0 && $diff == 0} {
      continue
    }
    if {![$mterm hasDefaultAntennaModel]} {
      $mterm createDefaultAntennaModel
    }
    set model [$mterm getDefaultAntennaModel]
    if {$direction eq "input"} {
      incr inputs
      set factor 1.0
      if {$diff == 0} {
        set factor [expr {max($floor, ($limit - $ratio) / double($limit))}]
        if {$factor < 1.0} {
          incr derated
        }
      }
      $model addGateAreaEntry [expr {$gate * $factor}] $layer
      dict set ::tile_antenna_gates "$master_name/$pin" [expr {$gate * $factor}]
    } else {
      incr outputs
    }
    if {$diff > 0} {
      $mterm addDiffAreaEntry $diff $layer
    }
  }
  close $file
  if {$inputs == 0} {
    error "tile_antenna: no input pin in $view"
  }
  puts "tile_antenna: $master_name: $inputs inputs ($derated with a reduced gate area), $outputs outputs"
}
