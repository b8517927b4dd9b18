# Upsizing on the extracted route
# The closing ECO's rounds on the route first upsize cells on the paths that miss setup, by swapping each
# cell for a larger one of the same function, and keep a swap only where it raised the endpoint's slack.
# The repair tools serve worse here: a net that they change loses its extracted parasitics and is timed
# with the library's wire load model, and in run T's first round on the route setup repair saw 67
# violating endpoints where a session of its own, on the same wires, saw 2 (start_number[0] at -0.474 ns
# and start_number[3] at -0.100 ns), and it spent its moves on u_tile2/rst_n, which met setup by 1.47 ns.
# A swap of masters keeps the nets and their parasitics.

# The larger sizes of a cell of the kit, by name (sg13g2_<function>_<drive>)
proc eco_larger_masters {master_name} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master_name -> function drive]} {
    return {}
  }
  set larger {}
  foreach size {1 2 4 8 16} {
    if {$size <= $drive} {
      continue
    }
    set master [[ord::get_db] findMaster ${function}_$size]
    if {$master ne "NULL"} {
      lappend larger $master
    }
  }
  return $larger
}

# The cells that drive the data part of the worst path to an endpoint, with their delays, read from the
# text of report_checks: the lines after the launch (the launching register's output or the input port),
# up to the data arrival time.
proc eco_path_cells {endpoint} {
  sta::redirect_string_begin
  report_checks -to $endpoint -path_delay max -digits 4 -format full
  set text [sta::redirect_string_end]
  set cells {}
  set in_data 0
  set previous_time ""
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} {
      continue
    }
    if {!$in_data} {
      # The launch: a register's clock pin, or an input port
      if {[regexp {CLK$} $pin] || $master eq "in"} {
        set in_data 1
      }
      continue
    }
    set cut [string last / $pin]
    if {$cut < 0} {
      continue
    }
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set mterm [[$inst getMaster] findMTerm [string range $pin [expr {$cut + 1}] end]]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "OUTPUT"} {
      continue
    }
    lappend cells [list $delay $inst]
  }
  return [lsort -real -decreasing -index 0 $cells]
}

# The endpoints whose setup slack is under the margin, by name, from the text of report_checks
proc eco_setup_endpoints {margin} {
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 4
  set text [sta::redirect_string_end]
  set ends {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name slack]} {
      lappend ends [list $name $slack]
    }
  }
  return $ends
}

# Upsize, in up to three passes, the slowest cells of each endpoint's worst path that misses the margin;
# a swap stays only if it raised the endpoint's slack and left the worst hold slack above hold_floor (ns)
# or no worse than before.
proc eco_upsize_setup {margin hold_floor cells_per_path} {
  set swapped 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [eco_setup_endpoints $margin]
    if {![llength $ends]} {
      break
    }
    set kept_in_pass 0
    foreach entry $ends {
      lassign $entry name slack
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      set tried 0
      foreach cell [eco_path_cells $pin] {
        lassign $cell delay inst
        if {$tried >= $cells_per_path} {
          break
        }
        set master [$inst getMaster]
        set larger [eco_larger_masters [$master getName]]
        if {![llength $larger] || [$inst isDoNotTouch]} {
          continue
        }
        incr tried
        set before [get_property $pin slack_max]
        set hold_before [sta::worst_slack_cmd min]
        $inst swapMaster [lindex $larger 0]
        set after [get_property $pin slack_max]
        set hold [sta::worst_slack_cmd min]
        if {$after > $before && ($hold * 1e9 >= $hold_floor || $hold >= $hold_before)} {
          $inst setPlacementStatus PLACED
          incr swapped
          incr kept_in_pass
          puts [format "eco: upsize %s %s -> %s, %s %.3f -> %.3f ns" [$inst getName] [$master getName] \
            [[lindex $larger 0] getName] $name $before $after]
        } else {
          $inst swapMaster $master
        }
      }
    }
    puts "eco: upsize pass $pass kept $kept_in_pass swaps on [llength $ends] endpoints under $margin ns"
    if {!$kept_in_pass} {
      break
    }
  }
  return $swapped
}

# Move buffers to their weak drivers
# Where a cell on a path that misses setup drives a long wire to a single buffer at a slew over
# slew_limit (ns), and no larger size of it exists, the buffer moves beside the driver, so that the
# driver sees a short wire and the buffer drives the long one. In run T, after its first round on the
# route, start_number[0] missed setup by 0.474 ns behind an sg13g2_nor4_2 that drove 56 fF at a slew of
# 0.79 ns into one sg13g2_buf_8, and an sg13g2_a221oi_1 that drove 58 fF at 0.63 ns into one sg13g2_buf_4;
# the kit has neither cell in a larger size. The moved buffers are legalized with the round's cells, and
# the next round measures them on new wires.
proc eco_pull_buffers {margin slew_limit} {
  set block [ord::get_db_block]
  set moved 0
  foreach entry [eco_setup_endpoints $margin] {
    lassign $entry name slack
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -digits 4 -format full -fields {fanout cap slew}
    set text [sta::redirect_string_end]
    set stages {}
    foreach line [split $text "\n"] {
      if {[string match "*data arrival time*" $line]} {
        break
      }
      if {[regexp {^\s*([0-9]+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> \
             fanout cap slew delay time out master]} {
        lappend stages [list $fanout $slew $out $master]
      }
    }
    for {set i 0} {$i + 1 < [llength $stages]} {incr i} {
      lassign [lindex $stages $i] fanout slew out master
      lassign [lindex $stages [expr {$i + 1}]] - - next_out next_master
      if {$fanout != 1 || $slew <= $slew_limit || ![string match sg13g2_buf_* $next_master] ||
          [llength [eco_larger_masters $master]]} {
        continue
      }
      set driver [$block findInst [string map {[ \\[ ] \\]} [file dirname $out]]]
      set buffer [$block findInst [string map {[ \\[ ] \\]} [file dirname $next_out]]]
      if {$driver eq "NULL" || $buffer eq "NULL" || [$buffer isDoNotTouch] ||
          [$buffer getPlacementStatus] eq "PLACED"} {
        continue
      }
      # The round has locked the placed cells; a moved buffer is legalized with the round's cells
      lassign [$driver getLocation] x y
      $buffer setPlacementStatus PLACED
      $buffer setLocation $x $y
      incr moved
      puts [format "eco: %s moved beside %s (%s, slew %.3f ns) on the path to %s" [$buffer getName] \
        [$driver getName] $master $slew $name]
    }
  }
  return $moved
}
