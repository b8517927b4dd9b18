# Clock balance of the top's gated branches and tiles
# The tree builder puts the clock gates on its macro tree with the four tiles, and balances them there as
# if they were macros without insertion delay: run O clocked the gates from 2.1 to 3.3 ns, and the
# register tree, behind 1.7 ns of delay buffers that match the tiles' insertion delay, from 3.49 to
# 4.00 ns at the slow corner. The sorter's gated registers arrived at 2.89 to 3.18 ns, 0.7 ns before the
# ungated ones, and the lane writers' slot gates were clocked up to 1.2 ns before the registers that
# launch their enables (setup -0.612 ns). The tiles' registers arrived at 3.20 to 3.64 ns.
#
# After the tree, this pass measures the propagated arrival at every register with the placement's
# wires, takes the median of the ungated top registers as the target, and puts a chain of buffers ahead
# of each clock gate whose registers arrive early, and ahead of each tile's clock pin where the middle of
# the tile's insertion delay (its Liberty view's min and max clock_tree_path) falls early. Buffers are
# only added, so a late branch stays late. The chain is placed at the pin that it drives and legalized
# with the tree.
#
# The timing ECO runs the pass again on the extracted wires of the route (estimate 0), where the chains'
# own short nets have no wires yet and the ECO's legalization places them: in run O the register tree
# arrived 0.25 ns later against the tiles once routed than the tree stage had estimated.

# The late arrival of the rising edge at a pin, in ns
# The stage loads both corners, and the latest arrival over them is the slow corner's. Its 5% late
# derate scales every arrival alike, so the differences between branches keep their meaning.
proc cb_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathfunc::max {*}$times] * 1e9}]
}

# The arrival at an instance's pin, or nothing
proc cb_pin_arrival {inst_name pin_name} {
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {$pin eq ""} {
    return ""
  }
  return [cb_arrival $pin]
}

# The mean arrival over a list of odb pins
proc cb_branch {sinks} {
  set times {}
  foreach sink $sinks {
    set arrival [cb_pin_arrival [[$sink getInst] getName] [[$sink getMTerm] getName]]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  return [expr {[llength $times] ? [cb_mean $times] : ""}]
}

proc cb_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc cb_mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# The sequential sinks behind a clock net, through buffers
proc cb_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[cb_sinks [$out getNet]]
        }
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The middle of the tile's insertion delay, from the min and max clock_tree_path of its slow view
proc cb_tile_latency {} {
  foreach view $::env(MACRO_LIBS_SLOW) {
    if {[string match *stub_tile* [file tail $view]]} {
      set text [read [set file [open $view]]]
      close $file
      set values {}
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
          error "clock_balance: no $kind rise value in $view"
        }
        lappend values $value
      }
      # The view's delays are nominal, and the stage's arrivals carry the late derate
      return [expr {[cb_mean $values] * $::env(CLOCK_BALANCE_DERATE)}]
    }
  }
  error "clock_balance: no slow view of the tile among MACRO_LIBS_SLOW"
}

# Put count buffers in series ahead of a clock input pin, at the pin's instance
proc cb_insert_chain {iterm count cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name ${prefix}_[incr ::cb_count]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $output
      }
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
}

proc balance_clock {cell tolerance {estimate 1}} {
  set block [ord::get_db_block]
  set ::cb_count 0
  set tile_latency [cb_tile_latency]

  # Group the register clock pins by the clock gate or tile that they hang on
  set gates {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::env(CLOCK_GATE_CELL)} {
      set clock_out ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set clock_out [$iterm getNet]
        }
      }
      if {$clock_out ne "" && $clock_out ne "NULL"} {
        lappend gates [list $inst [$inst findITerm CLK] [cb_sinks $clock_out]]
      }
    } elseif {[$master getName] eq "stub_tile"} {
      lappend tiles [list $inst [$inst findITerm clk]]
    }
  }

  set step $::env(CLOCK_BALANCE_STEP)
  set before [dict create]
  set tile_names [lmap tile $tiles {[lindex $tile 0] getName}]
  set tile_done [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    sta::worst_slack_cmd max

    # Target: the median arrival of the registers that no gate drives
    set gated [dict create]
    foreach gate $gates {
      foreach sink [lindex $gate 2] {
        dict set gated [[$sink getInst] getName] 1
      }
    }
    set free {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [$master getName] eq $::env(CLOCK_GATE_CELL) || [dict exists $gated [$inst getName]]} {
        continue
      }
      set arrival [cb_pin_arrival [$inst getName] CLK]
      if {$arrival ne ""} {
        lappend free $arrival
      }
    }
    if {![llength $free]} {
      error "clock_balance: no clocked register outside the gates"
    }
    set target [cb_median $free]
    puts [format "clock_balance: round %d, %d ungated registers from %.3f to %.3f ns, target %.3f ns" $round \
      [llength $free] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] $target]

    # Each branch's arrival: a gate's registers, or the middle of a tile's insertion delay
    set branches {}
    foreach gate $gates {
      lassign $gate inst clock_pin sinks
      set arrival [cb_branch $sinks]
      if {$arrival ne ""} {
        lappend branches [list [$inst getName] $clock_pin $arrival]
      }
    }
    foreach tile $tiles {
      lassign $tile inst clock_pin
      set arrival [cb_pin_arrival [$inst getName] clk]
      if {$arrival eq ""} {
        error "clock_balance: [$inst getName] sees no clock"
      }
      lappend branches [list [$inst getName] $clock_pin [expr {$arrival + $tile_latency}]]
    }

    # From the second round on, a buffer's delay is the median of those measured over the gates' chains.
    # A tile's chain is measured alone, because the buffer next to the tile drives the tile's clock pin
    # and its wire: on run O's routed top, three buffers took the tiles 0.37 to 0.44 ns later, where
    # 0.27 ns was meant.
    if {$round > 1} {
      set gains {}
      foreach branch $branches {
        lassign $branch name clock_pin arrival
        if {[dict exists $before $name] && [lsearch -exact $tile_names $name] < 0} {
          lassign [dict get $before $name] old count
          lappend gains [expr {($arrival - $old) / $count}]
        }
      }
      if {[llength $gains]} {
        set step [cb_median $gains]
      }
      puts [format "clock_balance: one %s in a gate's chain adds %.3f ns" $cell $step]
    }

    set added 0
    set moved 0
    set before [dict create]
    foreach branch $branches {
      lassign $branch name clock_pin arrival
      set late [expr {$target - $arrival}]
      if {$late <= $tolerance} {
        continue
      }
      if {[lsearch -exact $tile_names $name] >= 0 && ![dict exists $tile_done $name]} {
        # A tile's first buffer goes in alone, so that its delay with the tile's load is measured
        set count 1
        dict set tile_done $name 1
      } else {
        set count [expr {max(1, int(round($late / $step)))}]
      }
      cb_insert_chain $clock_pin $count $cell clock_balance
      dict set before $name [list $arrival $count]
      incr added $count
      incr moved
    }
    puts "clock_balance: round $round, $added buffers ahead of $moved of [llength $branches] gated branches and tiles"
    if {!$added} {
      break
    }
    if {$estimate} {
      detailed_placement
    }
  }

  # Report the result
  if {$estimate} {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  set arrivals {}
  foreach gate $gates {
    set arrival [cb_branch [lindex $gate 2]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  puts [format "clock_balance: gated branches now arrive from %.3f to %.3f ns on average, target %.3f ns" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  foreach tile $tiles {
    set inst [lindex $tile 0]
    puts [format "clock_balance: %s registers' middle at %.3f ns" [$inst getName] \
      [expr {[cb_pin_arrival [$inst getName] clk] + $tile_latency}]]
  }
  return $::cb_count
}
