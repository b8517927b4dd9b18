# Feedthrough buffers across the lower SRAM row
#
# The SRAMs close Metal2 and Metal4 over their bodies, so a net with pins in both logic channels must
# cross the lower SRAM row through a column gap or past a row end. Placement and the repairs estimate
# such a net by its straight Steiner tree, through the SRAM. In run L the a21oi that drives the
# configuration readback (_35175_) had its two pins 269 um apart across the row, and the route went
# around over 2,329 um: 528 fF, a slew of 6.7 ns and -5.0 ns of setup at sign-off.
#
# For every such net this step puts a buffer at the mouth of a gap on the far side from the driver,
# and moves the far side's pins onto the buffer's output. The driver's net then runs to the gap, and the
# buffer's net leaves it, so every later estimate and repair sees the length that the route will have.
# The buffers are fixed, so that placement cannot pull them back over the SRAM. Every setup repair of the
# top runs with -skip_buffer_removal, which keeps them; dont_touch would keep them too, but it stops
# timing-driven placement, whose repair_design cannot buffer a net with a dont_touch load (RSZ-3006).
# Resizing and buffering their nets stay free.

# Find the lower SRAM row and the openings beside its SRAMs
proc ft_geometry {} {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact [list $::env(TOP_LANE_SRAM) $::env(TOP_STUB_SRAM)] [[$inst getMaster] getName]] >= 0} {
      lappend srams $inst
    }
  }
  if {![llength $srams]} {
    error "feedthroughs: no SRAM found"
  }
  set bottom [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]
  set lower [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $srams {expr {[[$inst getBBox] yMin] == $bottom ? $inst : [continue]}}]]
  set top [tcl::mathfunc::max {*}[lmap inst $lower {[$inst getBBox] yMax}]]
  set core [$block getCoreArea]
  set openings {}
  set left [$core xMin]
  foreach inst $lower {
    lappend openings [list $left [[$inst getBBox] xMin]]
    set left [[$inst getBBox] xMax]
  }
  lappend openings [list $left [$core xMax]]
  return [list $bottom $top $openings]
}

# Legal slots for the buffers at each opening's mouths, nearest rows first
proc ft_slots {master bottom top openings rows_per_side} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  # Soft and partial blockages leave room for cells
  set blockages [lmap blockage [$block getBlockages] {
    expr {[$blockage isSoft] || [$blockage getMaxDensity] > 0 ? [continue] : [$blockage getBBox]}
  }]
  set slots [dict create]
  foreach side {lower upper} {
    # Rows on this side, nearest to the band first
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$side eq "lower" && [$box yMax] <= $bottom} {
        lappend rows [list [expr {$bottom - [$box yMax]}] $row]
      } elseif {$side eq "upper" && [$box yMin] >= $top} {
        lappend rows [list [expr {[$box yMin] - $top}] $row]
      }
    }
    set rows [lsort -integer -index 0 $rows]
    set index 0
    foreach opening $openings {
      lassign $opening x1 x2
      set centre [expr {($x1 + $x2) / 2}]
      set found {}
      set row_ys {}
      foreach entry $rows {
        set row [lindex $entry 1]
        set box [$row getBBox]
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2} {
          continue
        }
        if {[lsearch -exact $row_ys [$box yMin]] < 0} {
          if {[llength $row_ys] >= $rows_per_side} {
            break
          }
          lappend row_ys [$box yMin]
        }
        set step [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        # Leave two sites free on both sides of each buffer
        set pitch [expr {$width + 2 * $step}]
        set first [expr {max($x1, [$box xMin]) + 2 * $step}]
        set first [expr {$origin + (($first - $origin + $step - 1) / $step) * $step}]
        set last [expr {min($x2, [$box xMax]) - $width - 2 * $step}]
        for {set x $first} {$x <= $last} {incr x $pitch} {
          set y [$box yMin]
          set free 1
          foreach shape $blockages {
            if {$x < [$shape xMax] && $x + $width > [$shape xMin] && $y < [$shape yMax] && \
                $y + [$master getHeight] > [$shape yMin]} {
              set free 0
              break
            }
          }
          if {$free} {
            lappend found [list [expr {[lsearch -exact $row_ys $y]}] [expr {abs($x - $centre)}] $x $y \
              [$row getOrient]]
          }
        }
      }
      # Nearest row first, then nearest the opening's centre
      dict set slots $side $index [lsort -integer -index 0 [lsort -integer -index 1 $found]]
      incr index
    }
  }
  return $slots
}

# Insert the buffers; returns the number inserted
proc insert_feedthroughs {cell prefix rows_per_side} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [ft_geometry] bottom top openings
  set split [expr {($bottom + $top) / 2}]
  if {![info exists ::ft_slots]} {
    set ::ft_slots [ft_slots $master $bottom $top $openings $rows_per_side]
    set ::ft_used [dict create]
    set ::ft_count 0
    # A later stage finds the buffers of an earlier one on their slots, before legalization moves them:
    # their slots are taken, and the names go on from the highest number
    set taken [dict create]
    foreach inst [$block getInsts] {
      if {[regexp "^${prefix}(\\d+)\$" [$inst getName]  -> number]} {
        dict set taken [join [$inst getLocation]] 1
        set ::ft_count [expr {max($::ft_count, $number + 1)}]
      }
    }
    set found 0
    dict for {side by_opening} $::ft_slots {
      dict for {index list} $by_opening {
        set kept [lmap slot $list {expr {[dict exists $taken "[lindex $slot 2] [lindex $slot 3]"] ? [continue] : $slot}}]
        incr found [expr {[llength $list] - [llength $kept]}]
        dict set ::ft_slots $side $index $kept
      }
    }
    if {$::ft_count} {
      puts "feedthroughs: $::ft_count earlier buffers, $found of them still on their slots"
    }
  }
  set centres [lmap opening $openings {expr {([lindex $opening 0] + [lindex $opening 1]) / 2}}]

  # Collect the nets with pins on both sides, without scan pins and without the clock
  set plans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match ${prefix}net_* [$net getName]]} {
      continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {[lsearch -exact {SCD SCE} [[$iterm getMTerm] getName]] >= 0} {
        continue
      }
      # A feedthrough's input already stands at its gap
      if {[string match ${prefix}* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set location [[$iterm getInst] getLocation]
        lassign $location x y
      }
      lappend pins [list $iterm $x [expr {$y > $split ? "upper" : "lower"}]]
    }
    # Tie cells are shared by location later (flow/common/tie_share.py), so constants need no feedthrough
    if {$driver eq "" || [llength $pins] < 2 || \
        [lsearch -exact [list [lindex $::env(TIE_HI_CELL) 0] [lindex $::env(TIE_LO_CELL) 0]] [[[$driver getInst] getMaster] getName]] >= 0} {
      continue
    }
    set driver_side [lindex [lsearch -inline -index 0 $pins $driver] 2]
    set far [lmap pin $pins {expr {[lindex $pin 2] ne $driver_side ? $pin : [continue]}}]
    if {![llength $far]} {
      continue
    }
    lappend plans [list $net $driver_side $pins $far]
  }

  # Give each net the opening that its pins reach with the least horizontal wire, among those with slots
  set inserted 0
  set skipped 0
  set wide [llength [lmap plan $plans {expr {[llength [lindex $plan 2]] > 9 ? 1 : [continue]}}]]
  foreach plan $plans {
    lassign $plan net driver_side pins far
    set far_side [expr {$driver_side eq "upper" ? "lower" : "upper"}]
    set costs {}
    set index 0
    foreach centre $centres {
      set cost 0
      foreach pin $pins {
        incr cost [expr {abs(int([lindex $pin 1]) - $centre)}]
      }
      lappend costs [list $cost $index]
      incr index
    }
    set chosen ""
    foreach entry [lsort -integer -index 0 $costs] {
      set index [lindex $entry 1]
      set used [expr {[dict exists $::ft_used $far_side $index] ? [dict get $::ft_used $far_side $index] : 0}]
      if {$used < [llength [dict get $::ft_slots $far_side $index]]} {
        set chosen $index
        break
      }
    }
    if {$chosen eq ""} {
      incr skipped
      continue
    }
    lassign [lindex [dict get $::ft_slots $far_side $chosen] $used] row_rank distance x y orient
    dict set ::ft_used $far_side $chosen [expr {$used + 1}]

    set name ${prefix}$::ft_count
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${prefix}net_$::ft_count]
    foreach pin $far {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $output
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    incr ::ft_count
    incr inserted
  }
  global_connect
  puts "feedthroughs: [llength $plans] nets cross the lower SRAM row ($wide with over 8 loads); $inserted buffers put in, $skipped nets without a free slot"
  foreach side {lower upper} {
    set counts {}
    for {set index 0} {$index < [llength $openings]} {incr index} {
      set used [expr {[dict exists $::ft_used $side $index] ? [dict get $::ft_used $side $index] : 0}]
      lappend counts "$used/[llength [dict get $::ft_slots $side $index]]"
    }
    puts "feedthroughs: $side mouths, used of slots from west to east: [join $counts {, }]"
  }
  return $inserted
}
