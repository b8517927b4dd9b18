# Feedthrough buffers for the nets that the ECOs make cross the lower SRAM row
#
# Placement gives every net with pins on both sides of the lower SRAM row a buffer at the mouth of a
# column gap (flow/top/feedthroughs.tcl). The repairs of the later stages put their buffers on the
# straight Steiner tree of a net, which runs over the SRAMs, and legalization then moves a buffer that
# lands on an SRAM to the nearest free row, above the row or below it. Its nets then cross the row
# without a feedthrough, and the route takes them round the SRAM. Scan stitching, after placement, makes
# such nets too, since placement's step leaves out the scan pins. In run AE's route after the second ECO
# (12_4_route), an sg13g2_o21ai_1 at (181, 919) um drove 0.411 pF to a repair buffer at (163, 1157), on
# the other side of u_inner_ram0 (y 1009 to 1146), and a chain of five hold cells on one scan input
# crossed that SRAM four times at 0.41 to 0.46 pF a crossing; setup there read -4.585 and, after the
# closing ECO's first route, -6.157 ns at the slow corner.
#
# This step finds every such net on the database as it stands (scan data inputs included, scan enables
# and the clock left out) and gives it a buffer at a free slot at a gap's mouth on the far side from
# its driver, as placement's step does, FIXED there. A slot is free when no placed cell stands within two
# sites of it. The nets go in the order of their driver's setup slack, worst first, so that where the
# free slots run out, the nets left without one are those with the most slack.
#
# A first version also took the slots that cells cover, PLACED, for legalization to clear. On run AE's
# route after the second ECO (160 of 186 buffers so placed) the legalization moved the new cells 80,940
# um in all and up to 647 um, and the stage's new global route grew from 4,493,656 to 4,885,142 um and
# ended with 633 overflows (GRT-0116).

source flow/top/feedthroughs.tcl

# Slots that no cell covers, per side and opening, from ft_slots's list
proc eft_free_slots {master bottom top openings rows_per_side} {
  set block [ord::get_db_block]
  set slots [ft_slots $master $bottom $top $openings $rows_per_side]
  set step [[lindex [$block getRows] 0] getSpacing]
  # The cells on each slot row, as x intervals
  set rows [dict create]
  dict for {side by_opening} $slots {
    dict for {index list} $by_opening {
      foreach slot $list {
        dict set rows [lindex $slot 3] {}
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach y [dict keys $rows] {
      if {[$box yMin] < $y + [$master getHeight] && [$box yMax] > $y} {
        dict lappend rows $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set width [$master getWidth]
  set free [dict create]
  set taken 0
  dict for {side by_opening} $slots {
    dict for {index list} $by_opening {
      set kept {}
      foreach slot $list {
        lassign $slot rank distance x y orient
        set x1 [expr {$x - 2 * $step}]
        set x2 [expr {$x + $width + 2 * $step}]
        set clear 1
        foreach interval [dict get $rows $y] {
          if {[lindex $interval 0] < $x2 && [lindex $interval 1] > $x1} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend kept $slot
          # A kept slot covers its neighbours
          dict lappend rows $y [list $x1 $x2]
        } else {
          incr taken
        }
      }
      dict set free $side $index $kept
    }
  }
  return [list $free $rows $taken]
}

# Insert the buffers; returns the number inserted. Names are PREFIX<TAG>_<n> and PREFIX<TAG>_net_<n>.
proc eco_feedthroughs {cell prefix tag rows_per_side} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [ft_geometry] bottom top openings
  set split [expr {($bottom + $top) / 2}]
  lassign [eft_free_slots $master $bottom $top $openings $rows_per_side] slots rows taken
  set used [dict create]
  set centres [lmap opening $openings {expr {([lindex $opening 0] + [lindex $opening 1]) / 2}}]
  set ties [list [lindex $::env(TIE_HI_CELL) 0] [lindex $::env(TIE_LO_CELL) 0]]

  set plans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        continue
      }
      # A feedthrough's input stands at its gap already
      set inst_name [[$iterm getInst] getName]
      if {([string match ft_* $inst_name] || [string match ${prefix}* $inst_name]) && [$iterm isInputSignal]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend pins [list $iterm $x [expr {$y > $split ? "upper" : "lower"}]]
    }
    if {$driver eq "" || [llength $pins] < 2 || [lsearch -exact $ties [[[$driver getInst] getMaster] getName]] >= 0} {
      continue
    }
    set driver_side [lindex [lsearch -inline -index 0 $pins $driver] 2]
    set far [lmap pin $pins {expr {[lindex $pin 2] ne $driver_side ? $pin : [continue]}}]
    if {[llength $far]} {
      # The database escapes the brackets of an instance's name, not those of a bus pin's
      set slack 1e30
      set sta_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {[llength $sta_pin] == 1} {
        set slack [get_property $sta_pin slack_max]
        if {![string is double -strict $slack]} {
          set slack 1e30
        }
      } else {
        puts "eco_feedthroughs: no timer pin for [[$driver getInst] getName]/[[$driver getMTerm] getName], taken last"
      }
      lappend plans [list $net $driver_side $pins $far $slack]
    }
  }
  set plans [lsort -real -index 4 $plans]

  set inserted 0
  set skipped 0
  foreach plan $plans {
    lassign $plan net driver_side pins far slack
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
      set count [expr {[dict exists $used $far_side $index] ? [dict get $used $far_side $index] : 0}]
      if {$count < [llength [dict get $slots $far_side $index]]} {
        set chosen $index
        break
      }
    }
    if {$chosen eq ""} {
      incr skipped
      puts "eco_feedthroughs: no free slot for [$net getName] ([format %.3f $slack] ns)"
      continue
    }
    lassign [lindex [dict get $slots $far_side $chosen] $count] rank distance x y orient
    dict set used $far_side $chosen [expr {$count + 1}]

    set name ${prefix}${tag}_$inserted
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${prefix}${tag}_net_$inserted]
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
    puts "eco_feedthroughs: [$net getName] ([format %.3f $slack] ns) from the $driver_side side, [llength $far] pins across: $name in opening $chosen"
    incr inserted
  }
  global_connect
  puts "eco_feedthroughs: $tag: [llength $plans] nets cross the lower SRAM row; $inserted buffers put in, $skipped nets without a free slot, $taken slots covered by cells"
  return $inserted
}
