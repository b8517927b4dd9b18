# Mirroring of the placed standard cells in an order that follows the database's content alone
#
# The detailed placer's own step (optimize_mirroring) sorts the nets by their half-perimeter wire length
# (HPWL) and breaks ties in an order that follows the objects' addresses, so that the top's placement
# stage wrote one of two databases from the same input, depending on the environment (runs/
# stub_finder_route.rst, 'Repeatability' and 'A fresh clone'). This step uses the same greedy scheme with
# every order taken from names:
#   - the nets: signal nets with fewer than MIRROR_MAX_TERMS terminals, by HPWL, longest first, nets of
#     equal HPWL by name;
#   - the candidates: along that order, each net's instance pins by instance and pin name; a movable core
#     cell that is symmetric about its vertical axis becomes a candidate the first time one of its pins lies
#     on the bounding box of a net;
#   - each candidate in turn is mirrored about its vertical axis (R0 and MY, MX and R180) and keeps the new
#     orientation only where the summed HPWL of its nets gets strictly shorter.
# The cell's footprint does not move, so the placement stays legal (check_placement follows in each stage).

set ::MIRROR_MAX_TERMS 100

proc mirror_net_hpwl {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

proc mirror_cell_hpwl {inst} {
  set sum 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists ::mirror_net($net)]} {
      incr sum [mirror_net_hpwl $net]
    }
  }
  return $sum
}

proc ordered_mirroring {} {
  set block [ord::get_db_block]
  array unset ::mirror_net
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= $::MIRROR_MAX_TERMS} {
      continue
    }
    set ::mirror_net($net) 1
    lappend nets [list [mirror_net_hpwl $net] [$net getName] $net]
  }
  # lsort is a merge sort and keeps the name order among nets of equal length
  set nets [lsort -integer -decreasing -index 0 [lsort -index 1 $nets]]
  set before 0
  foreach entry $nets {
    incr before [lindex $entry 0]
  }

  set candidates {}
  foreach entry $nets {
    set net [lindex $entry 2]
    set box [$net getTermBBox]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
    foreach pin [lsort -index 0 $pins] {
      set iterm [lindex $pin 1]
      set inst [$iterm getInst]
      if {[info exists seen($inst)]} {
        continue
      }
      set master [$inst getMaster]
      if {![$master isCore] || [$inst isFixed] || ![$master getSymmetryY]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        continue
      }
      if {$x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax]} {
        set seen($inst) 1
        lappend candidates $inst
      }
    }
  }

  array set flip {R0 MY MY R0 MX R180 R180 MX}
  set mirrored 0
  foreach inst $candidates {
    set orient [$inst getOrient]
    if {![info exists flip($orient)]} {
      continue
    }
    set old [mirror_cell_hpwl $inst]
    $inst setLocationOrient $flip($orient)
    if {[mirror_cell_hpwl $inst] < $old} {
      incr mirrored
    } else {
      $inst setLocationOrient $orient
    }
  }

  set after 0
  foreach entry $nets {
    incr after [mirror_net_hpwl [lindex $entry 2]]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "mirroring: %d nets, %d candidates, %d cells mirrored" [llength $nets] [llength $candidates] $mirrored]
  puts [format "mirroring: HPWL of these nets %.1f um before, %.1f um after (%+.2f %%)" \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}] \
    [expr {$before > 0 ? 100.0 * ($after - $before) / $before : 0.0}]]
  array unset ::mirror_net
}
