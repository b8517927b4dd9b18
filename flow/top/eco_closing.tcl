# Closing ECO on the routed top
# The stage starts from the route after the second timing ECO (12_4_route). It edits a few clock nets,
# mends the antenna violations that the route's own repair left, repairs slew, capacitance, setup and hold
# on extracted wires, legalizes the new and changed cells alone, and routes the design again in the same
# session, with the common route stage (flow/common/detail_route.tcl) and its antenna repair.
#
# The clock edits are held to the window of the clock skew checks (eco_skew_limits below): sign-off's
# bound on the port registers around their mean, and the specification's spread over all clock pins. The
# stage judges the top's clock pins against that window before and after its edits and on its final
# route, and stops when the final route lies outside it. The clock balance of the tree stage and of the
# earlier ECOs (flow/top/clock_balance.tcl) does not look at that window; this stage is the one that
# holds it.
#
# With ECO_REROUTE_ALL at 0 the stage takes the wires off only the nets whose pins or cells changed and
# keeps the rest. That does not serve with this tool version, as run on route Q's database: the detailed
# router read the kept wires of 87 untouched nets as diagonal (DRT-1010, at points where a wire turns into
# an end with its own extension, as the router itself writes them at pins), and with those wires written
# again as branches at the corners, it counted 450,000 violations in its first iteration. The stage
# therefore routes the whole design again by default (ECO_REROUTE_ALL = 1), as the earlier ECOs do.
set ::eco_session 1
source flow/common/open.tcl
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set reports $::env(REPORT_DIR)

# Time the routed wires, as the earlier ECOs do (flow/common/extract.tcl)
# The nets that the repairs change keep no parasitics (EST-0027, wire load models): in the first session
# of this stage, setup repair read -0.423 ns on u_tile2/rst_n, whose path reads +1.474 ns on the same
# extracted wires in a session of its own. A placement estimate ahead of the extracted wires stopped the
# first antenna buffer with EST-0104 (inconsistent parasitics state). The route's rounds below measure
# again on wires extracted anew.
source flow/common/extract.tcl
load_extracted_wires [file rootname $::env(STAGE_OUTPUT)].spef
read_constraints
puts "eco: before the ECO"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Keep every cell's master and place and every net's pins, and lock the placed cells
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set locked {}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [eco_net_pins $net]
  }
}
set cells_before [llength [$block getInsts]]
set_dont_use sg13g2_buf_1
global_route -start_incremental

# A pin of the timer by its name in the database, where brackets in names stand escaped
proc eco_sta_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
}

# The clock pin's arrivals, late and early, at the slow corner (ns)
proc eco_clock_arrival {name} {
  set pin [eco_sta_pin $name]
  return [format "late %.3f early %.3f" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock registers that launch into the tiles' configuration gates from a late branch
# Run Q's flat clock skew read -0.736 to -0.787 ns on the configuration paths from feeder 0's address
# registers, clocked at 3.72 to 3.91 ns (mean of early and late arrival, slow corner), into the tiles'
# configuration clock gates at about 3.12 ns. The registers' leaf buffers hang two levels below
# clkbuf_5_14_0 and clkbuf_5_15_0 (late arrival 3.53 to 3.55 ns), behind leaf branches that end at 3.72
# to 4.10 ns. The registers get a buffer of their own, placed at their centre, on the output net of the
# tree buffer ECO_EARLY_CLOCK_LEVELS levels above their first register's leaf buffer. The registers are
# those whose names begin with ECO_EARLY_CLOCK_REGISTERS. A first version took the net one level higher
# (clknet_3_3_1_clk_regs, 3.34 ns), and the registers read 3.48 ns, late, without the new wires: under
# the earliest register of the top (3.47 ns as a mean), which would widen the spread over all clock pins.
proc eco_early_clock {prefix levels cell} {
  set block [ord::get_db_block]
  set clock_pins {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      # Tie cells take the name of the register whose pin they tie (run AE: three sg13g2_tiehi), so only
      # a sequential cell with a CLK pin is taken; any other instance of that name is listed and left.
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL" || ![[$inst getMaster] isSequential]} {
        puts "eco: [$inst getName] ([[$inst getMaster] getName]) is no register, left out"
        continue
      }
      lappend clock_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    error "eco: no register's name begins with $prefix"
  }
  foreach pin $clock_pins {
    puts "eco: [[$pin getInst] getName] clock [eco_clock_arrival [[$pin getInst] getName]/CLK]"
  }
  set leaf [[eco_driver [[lindex $clock_pins 0] getNet]] getInst]
  set branch $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set branch [[eco_driver [[eco_input $branch] getNet]] getInst]
  }
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getNet]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach pin $clock_pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $clock_pins]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_clock_early_0]
  set net [odb::dbNet_create $block eco_clock_early_net_0]
  $net setSigType CLOCK
  [eco_input $buffer] connect $source
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $clock_pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  puts "eco: $count registers moved from [$leaf getName] to a $cell on [$source getName], driven by [$branch getName]"
  foreach pin $clock_pins {
    puts "eco: [[$pin getInst] getName] clock now [eco_clock_arrival [[$pin getInst] getName]/CLK] (new nets without wires)"
  }
}

# Mark the net of a pin behind a new clock buffer as a clock net
# insert_buffer appends a number to the names that it is given, so the net is found from the pin that
# the buffer now drives.
proc eco_mark_clock {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "eco: [[$pin getInst] getName]/[[$pin getMTerm] getName] has no net"
  }
  $net setSigType CLOCK
  return $net
}

# The registers whose names begin with one of the prefixes, as odb instances
proc eco_registers {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Put a buffer ahead of a list of odb pins, one for each net that drives them, at the pins' centre
# Each call adds one stage, so that repeated calls build a chain from the pins backwards. It returns one
# pin of each group, which the new buffer now drives.
proc eco_buffer_pins {pins cell name} {
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [[$pin getNet] getName] $pin
  }
  set index 0
  set buffers {}
  dict for {net group} $groups {
    set sta_pins {}
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lappend sta_pins [eco_sta_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    insert_buffer -buffer_cell $cell -load_pins $sta_pins \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
      -buffer_name ${name}_$index -net_name ${name}_net_$index
    lappend buffers [lindex $group 0]
    incr index
  }
  return $buffers
}

# Delay the clock of registers that capture a long path from the ports (useful skew)
# Run U's sign-off read setup -0.315 and -0.160 ns at the slow corner on start_number[0] and [3], from
# the lane inputs through the start marker's lane priority, a 49 fF net of an sg13g2_a221oi_1 at 1.02 ns
# of slew and a 720 um wire into the registers, which sit beside the lane writers. Flat timing read
# -0.551 ns on start_number[0], [3] and [1]. The registers' clock pins arrive at 3.67 ns (mean of early
# and late, slow corner), against 3.48 to 4.10 ns over all the top's clock pins; their outputs reach the
# lane writers with 1.00 ns of setup to spare and their inputs hold by 0.34 to 0.42 ns at the fast corner
# (run U, a session of its own). Each register gets a chain of up to ECO_LATE_CLOCK_STAGES buffers ahead
# of its clock pin, about 0.1 ns each at the slow corner. These registers are on port paths, so the chain
# stops before its register's clock would pass the window of the clock skew checks (eco_skew_limits), less
# ECO_LATE_CLOCK_GUARD for the wires that the new nets do not have yet: the next buffer goes in only where
# the last one's delay (ECO_LATE_CLOCK_STEP for the first) still fits at every corner. Run AH's chains of
# four, without that stop, took start_number[1] to 4.263 ns at the slow corner, 0.511 ns after sign-off's
# mean of 3.752 ns over the port registers (at most 0.5).
proc eco_late_clock {prefixes stages cell} {
  set pins {}
  # The names also begin the tie cells that synthesis gave the registers, which have no clock pin
  foreach inst [eco_registers $prefixes] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [llength $prefixes]} {
    error "eco: [llength $pins] registers found for the [llength $prefixes] late clock prefixes"
  }
  set limits [eco_skew_limits $::env(ECO_LATE_CLOCK_GUARD)]
  set index 0
  foreach pin $pins {
    set name [[$pin getInst] getName]
    set sta_pin [eco_sta_pin $name/CLK]
    set arrival [dict create]
    set step [dict create]
    foreach corner $::env(CORNERS) {
      dict set arrival $corner [eco_skew_arrival $sta_pin $corner]
      dict set step $corner $::env(ECO_LATE_CLOCK_STEP)
    }
    puts "eco: late clock $name [eco_clock_arrival $name/CLK]"
    set added 0
    while {$added < $stages} {
      set fits 1
      foreach corner $::env(CORNERS) {
        if {[dict get $arrival $corner] + [dict get $step $corner] > [dict get $limits $corner]} {
          set fits 0
        }
      }
      if {!$fits} {
        break
      }
      eco_mark_clock [lindex [eco_buffer_pins [list $pin] $cell eco_late_clock_${index}_$added] 0]
      incr added
      foreach corner $::env(CORNERS) {
        set now [eco_skew_arrival $sta_pin $corner]
        dict set step $corner [expr {$now - [dict get $arrival $corner]}]
        dict set arrival $corner $now
      }
    }
    puts [format "eco: late clock %s: %d of %d buffers, now %s (new nets without wires); %s" $name $added $stages \
      [eco_clock_arrival $name/CLK] [join [lmap corner $::env(CORNERS) \
        {format "%s %.3f ns against %.3f" $corner [dict get $arrival $corner] [dict get $limits $corner]}] ", "]]
    incr index
  }
}

# Delay the earliest of the top's register clock pins
# Run U's flat clock skew read a spread of 0.614 ns over all clock pins at the slow corner, against 0.6:
# the top's registers arrive from 3.484 ns (ram_read_data[89], then the sorter queue's entries 0, 2 and 5
# from 3.50 ns) to 4.098 ns, and the tiles' from 3.656 to 4.089 ns. Each of the top's register clock pins
# whose late arrival at the slow corner, measured here on the stage's input, lies under ECO_EARLY_PIN_LATE
# ns gets one buffer on its leaf net, shared by the pins of that net.
proc eco_clock_late_arrival {pin} {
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

proc eco_early_pins {limit cell most} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set pins {}
  set measured 0
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [eco_clock_late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    incr measured
    if {$arrival < $limit} {
      lappend pins $db_pin
      puts [format "eco: early clock pin %s late %.3f" [get_full_name $pin] $arrival]
    }
  }
  # The top has about 5,500 register clock pins
  if {$measured < 1000} {
    error "eco: only $measured register clock pins of the top have an arrival"
  }
  if {[llength $pins] > $most} {
    error "eco: [llength $pins] clock pins arrive under $limit ns, more than $most"
  }
  set buffers [eco_buffer_pins $pins $cell eco_early_pin]
  foreach pin $buffers {
    eco_mark_clock $pin
  }
  puts "eco: [llength $pins] of $measured register clock pins under $limit ns get [llength $buffers] buffers"
}

# Delay the reset into its synchronizer
# Run U's sign-off read removal -0.0066 ns in the shift mode at the fast corner from rst_n to
# u_reset_sync.meta_n (and +0.0094 ns to sync_n), through two buffers only; flat timing read -0.030 ns.
# Its recovery has 2.40 ns to spare at the slow corner. The timing repair does not take removal checks,
# so a delay cell goes in ahead of the reset pins of the registers named.
proc eco_reset_delay {prefixes pin_name cell} {
  set pins {}
  foreach inst [eco_registers $prefixes] {
    set pin [$inst findITerm $pin_name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "eco: no register named $prefixes has a connected pin $pin_name"
  }
  set buffers [eco_buffer_pins $pins $cell eco_reset_delay]
  puts "eco: [llength $buffers] $cell ahead of [llength $pins] $pin_name pins"
}

# Buffer the SRAM outputs that drive long wires
# Run U's sign-off read 68.67 fF against 64 fF on u_outer_ram2's B_DOUT[13], which drives a 258 um wire
# to ram_read_data[205], and the route's rounds left it, since the repair of slew and capacitance does
# not buffer a macro's output. Each SRAM output whose net reads over ECO_MACRO_OUTPUT_CAP (pF, slow
# corner, with the wires of the last extraction) gets a buffer beside the pin that drives all its loads.
proc eco_net_capacitance {name corner} {
  sta::redirect_string_begin
  report_net -corner $corner -digits 4 [string map {\\ {}} $name]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "eco: no capacitance read for $name: $text"
  }
  return [expr {$high ne "" ? $high : $low}]
}

proc eco_macro_outputs {limit cell tag} {
  set block [ord::get_db_block]
  set count 0
  set checked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {![llength $loads]} {
        continue
      }
      incr checked
      set cap [eco_net_capacitance [$net getName] slow]
      if {$cap <= $limit} {
        continue
      }
      set sta_loads {}
      foreach load $loads {
        lappend sta_loads [eco_sta_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins $sta_loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_macro_out_${tag}_$count -net_name eco_macro_out_net_${tag}_$count
      puts [format "eco: %s/%s drives %.1f fF: %s put in beside it" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {$cap * 1000}] $cell]
      incr count
    }
  }
  if {!$checked} {
    error "eco: no SRAM output with loads found"
  }
  puts "eco: $count of $checked SRAM outputs buffered"
}

# Buffer the drivers that the repair of capacitance leaves over their limit
# Run Z's route read stub_ram_write_data[27]$_DFF_P_/Q at 302.5 fF against the flop's 300 fF at the
# slow corner (sign-off): the router took its net 1.4 mm round a crowded band of Metal5 to a feedthrough
# buffer. Each round's repair_design found the pin and inserted no buffer on it, and the pin stayed
# over for all three rounds. Each driver that the timer lists over its capacitance limit, on the wires
# of the last extraction, gets a buffer beside it that takes all its loads; SRAM outputs have their own
# step above, and a tile's outputs are left to the tile.
proc eco_capacitance_drivers {cell tag} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set cut [string last / $name]
    set inst_name [string range $name 0 [expr {$cut - 1}]]
    set term [string range $name [expr {$cut + 1}] end]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "eco: capacitance violator $name names no instance"
    }
    if {[[$inst getMaster] isBlock]} {
      puts "eco: capacitance violator $name is a macro's pin, left to its own step"
      continue
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      error "eco: capacitance violator $name is no driver with a net"
    }
    set sta_loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sta_loads [eco_sta_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $sta_loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_cap_${tag}_$count -net_name eco_cap_net_${tag}_$count
    puts "eco: $name over its capacitance limit: $cell put in beside it for [llength $sta_loads] loads"
    incr count
  }
  puts "eco: $count capacitance violators buffered"
}

# Delay the clock pins of the tiles that arrive earliest
# Run Q's flat clock skew read -0.614 and -0.620 ns in the shift mode on the reset paths from rst_n into
# the configuration clock gates of tiles 2 and 3, whose clock pins arrive 0.05 ns before tile 0's (2.13
# against 2.18 ns, late, slow corner); tiles 0 and 1 read -0.570 and -0.583 ns. Each tile in the list gets
# one buffer beside its clock pin.
proc eco_delay_tiles {tiles cell} {
  set index 0
  foreach tile $tiles {
    set pin [get_pins $tile/clk]
    puts "eco: $tile clock [eco_clock_arrival $tile/clk]"
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_tile_clock_$index -net_name eco_tile_clock_net_$index
    set net [eco_mark_clock [sta::sta_to_db_pin $pin]]
    puts "eco: $tile clock pin now on [$net getName], driven by [[[eco_driver $net] getInst] getName]"
    puts "eco: $tile clock now [eco_clock_arrival $tile/clk] (new nets without wires)"
    incr index
  }
}

# The window of the clock skew checks
# Sign-off's clocks check holds every register on a port path within ECO_SKEW_PORT_LIMIT (0.5 ns) of the
# mean clock arrival over the port registers, at every corner and in every mode; the specification's
# clock tree section holds the spread over all clock pins of the hierarchy, tiles' and SRAMs' included,
# to ECO_SKEW_SPREAD_LIMIT (0.6 ns, signoff/clock_skew.tcl). The steps of this stage that move a clock
# measure against that window on the top's own clock pins, registers and SRAMs (a superset of the port
# registers, whose mean run AH read within 0.1 ps of sign-off's); the tiles' registers lie inside their
# abstracts and are not seen here. An arrival is the mean of the early and the late arrival of the rising
# edge at one corner, as the project's clock skew check takes it (ns).
proc eco_skew_arrival {pin corner} {
  # Bring the timing up to date after an edit
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [string match "*(clock prop)*" $tag]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

# The top's clock pins at one corner, with their level (top or sram) and arrival
proc eco_skew_pins {corner} {
  sta::worst_slack_cmd max
  set result [dict create]
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      continue
    }
    set master [[$db_pin getInst] getMaster]
    if {[$master getName] eq "stub_tile"} {
      continue
    }
    set arrival [eco_skew_arrival $pin $corner]
    if {$arrival eq ""} {
      error "eco: [get_full_name $pin] has no clock arrival at the $corner corner"
    }
    dict set result [get_full_name $pin] [list [expr {[$master isBlock] ? "sram" : "top"}] $arrival]
  }
  # The top has about 5,500 clock pins
  if {[dict size $result] < 1000} {
    error "eco: only [dict size $result] clock pins of the top have an arrival at the $corner corner"
  }
  return $result
}

# Mean, earliest and latest arrival over the top's clock pins at one corner
proc eco_skew_window {corner} {
  set all {}
  dict for {name entry} [eco_skew_pins $corner] {
    lappend all [lindex $entry 1]
  }
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::min {*}$all] \
    [tcl::mathfunc::max {*}$all]]
}

# The latest arrival that a clock pin may take at each corner, less a guard: within the port limit of the
# mean and within the spread limit of the earliest pin
proc eco_skew_limits {guard} {
  set limits [dict create]
  foreach corner $::env(CORNERS) {
    lassign [eco_skew_window $corner] mean early late
    dict set limits $corner [expr {min($mean + $::env(ECO_SKEW_PORT_LIMIT), $early + $::env(ECO_SKEW_SPREAD_LIMIT)) - $guard}]
    puts [format "eco: %s corner: clock pins of the top from %.3f to %.3f ns, mean %.3f ns; a moved clock stays under %.3f ns" \
      $corner $early $late $mean [dict get $limits $corner]]
  }
  return $limits
}

# Report the top's clock arrivals at each corner and judge them against the window less its guards:
# every clock pin within ECO_SKEW_PORT_LIMIT less ECO_SKEW_PORT_GUARD of the mean, and a spread within
# ECO_SKEW_SPREAD_LIMIT less ECO_SKEW_SPREAD_GUARD. The guards leave room for the tiles' registers. Returns
# the misses.
proc eco_skew_judge {tag} {
  set misses {}
  foreach corner $::env(CORNERS) {
    set pins [eco_skew_pins $corner]
    set all {}
    set by_level [dict create]
    dict for {name entry} $pins {
      lassign $entry level arrival
      lappend all $arrival
      dict lappend by_level $level $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    dict for {level times} $by_level {
      puts [format "eco: skew %s %s %-4s %5d clock pins, arrival %.3f to %.3f ns" $tag $corner $level [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
      puts [format "eco: skew %s %s %s/clk at %.3f ns" $tag $corner $tile [eco_skew_arrival [get_pins $tile/clk] $corner]]
    }
    set bound [expr {$::env(ECO_SKEW_PORT_LIMIT) - $::env(ECO_SKEW_PORT_GUARD)}]
    set worst ""
    set worst_deviation 0
    set over 0
    dict for {name entry} $pins {
      set deviation [expr {abs([lindex $entry 1] - $mean)}]
      if {$deviation > $worst_deviation} {
        set worst_deviation $deviation
        set worst $name
      }
      if {$deviation > $bound} {
        incr over
      }
    }
    puts [format "eco: skew %s %s mean %.3f ns, spread %.3f ns, worst deviation %.3f ns at %s, %d pins over %.3f ns" \
      $tag $corner $mean $spread $worst_deviation $worst $over $bound]
    if {$over} {
      lappend misses "$corner: $over clock pins more than $bound ns from the mean"
    }
    if {$spread > $::env(ECO_SKEW_SPREAD_LIMIT) - $::env(ECO_SKEW_SPREAD_GUARD)} {
      lappend misses [format "%s: spread %.3f ns" $corner $spread]
    }
  }
  return $misses
}

# Resize clock buffers (ECO_CLOCK_RESIZE: pairs of a cell and the master that it gets)
proc eco_clock_resize {pairs} {
  set block [ord::get_db_block]
  foreach {name cell} $pairs {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name to resize"
    }
    puts "eco: $name [[$inst getMaster] getName] -> $cell"
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $cell
  }
}

# One more buffer ahead of the clock pin of each clock gate named
proc eco_gate_delay {gates cell} {
  set index 0
  foreach name $gates {
    set pin [eco_sta_pin $name/CLK]
    set db_pin [sta::sta_to_db_pin $pin]
    puts "eco: clock gate $name [eco_clock_arrival $name/CLK]"
    lassign [$db_pin getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_gate_delay_$index -net_name eco_gate_delay_net_$index
    eco_mark_clock $db_pin
    puts "eco: clock gate $name now [eco_clock_arrival $name/CLK] (new nets without wires)"
    incr index
  }
}

# Bring the early SRAMs' clocks up to the others
# The tree builder puts the SRAMs on leaves of their own, and the clock balance of the tree stage balances
# clock gates and tiles only. Each SRAM whose clock pins arrive more than ECO_SRAM_CLOCK_BELOW under the
# mean of the top's clock pins (slow corner) gets a chain of ECO_SRAM_CLOCK_CELL ahead of both its clock
# pins, one at a time, until it reaches that bound; more than ECO_SRAM_CLOCK_MOST stops the stage. The
# repairs below then give the SRAM's inputs their hold cells.
proc eco_sram_clocks {below cell most} {
  set block [ord::get_db_block]
  lassign [eco_skew_window slow] mean
  set floor [expr {$mean - $below}]
  puts [format "eco: SRAM clock pins under %.3f ns (slow corner) get a chain" $floor]
  set index 0
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock] || ![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
      continue
    }
    set clock_pins {}
    foreach iterm [$sram getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend clock_pins $iterm
      }
    }
    if {![llength $clock_pins]} {
      error "eco: [$sram getName] has no clock pin on a clock net"
    }
    if {[llength [lsort -unique [lmap pin $clock_pins {[$pin getNet] getName}]]] != 1} {
      error "eco: [$sram getName] has its clock pins on more than one net"
    }
    set sta_pins [lmap pin $clock_pins {eco_sta_pin "[$sram getName]/[[$pin getMTerm] getName]"}]
    set arrival [eco_skew_arrival [lindex $sta_pins 0] slow]
    set start $arrival
    set stages 0
    lassign [[lindex $clock_pins 0] getAvgXY] found x y
    while {$arrival < $floor} {
      if {$stages == $most} {
        error [format "eco: %s still at %.3f ns after %d buffers" [$sram getName] $arrival $stages]
      }
      insert_buffer -buffer_cell $cell -load_pins $sta_pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_sram_clock_${index}_$stages -net_name eco_sram_clock_net_${index}_$stages
      eco_mark_clock [lindex $clock_pins 0]
      incr stages
      set arrival [eco_skew_arrival [lindex $sta_pins 0] slow]
    }
    puts [format "eco: %s clock at %.3f ns%s" [$sram getName] $start \
      [expr {$stages ? [format ", %d buffers, now %.3f ns (new nets without wires)" $stages $arrival] : ""}]]
    if {$stages} {
      incr index
    }
  }
}

# The diode beside each driven SRAM input, by the input
# Route preparation put one beside each SRAM input on a driven net (flow/top/prepare_route.tcl). A buffer
# that a repair puts ahead of the input leaves the diode on the old net, so after the repairs each diode
# goes over to the net that now reaches its input. An input's diode is the antenna cell on its net nearest
# to it, within ECO_DIODE_REACH um, as the stage finds them on its input.
proc eco_find_sram_diodes {reach_um} {
  set block [ord::get_db_block]
  set diode_master [lindex $::env(ANTENNA_CELL) 0]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set diodes [dict create]
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock] || ![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
      continue
    }
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set distance ""
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] getName] ne $diode_master} {
          continue
        }
        lassign [$load getAvgXY] found dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
          set nearest [$load getInst]
        }
      }
      if {$nearest ne "" && $distance <= $reach} {
        dict set diodes "[$sram getName]/[[$iterm getMTerm] getName]" [list $iterm [$nearest getName]]
      }
    }
  }
  puts "eco: [dict size $diodes] SRAM inputs have a diode beside them on their net"
  return $diodes
}

proc eco_move_sram_diodes {diodes} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name entry} $diodes {
    lassign $entry iterm diode_name
    set diode [$block findInst $diode_name]
    if {$diode eq "NULL"} {
      error "eco: the diode $diode_name beside $name is gone"
    }
    set net [$iterm getNet]
    set pin [$diode findITerm A]
    if {[$pin getNet] ne $net} {
      $pin disconnect
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $pin connect $net
      $net setDoNotTouch $held
      incr moved
    }
  }
  puts "eco: $moved SRAM input diodes moved to their input's net"
}

set sram_diodes [eco_find_sram_diodes $::env(ECO_DIODE_REACH)]
puts "eco: clock pins of the top before the clock edits"
eco_skew_judge input

if {[info exists ::env(ECO_EARLY_CLOCK_REGISTERS)] && $::env(ECO_EARLY_CLOCK_REGISTERS) ne ""} {
  eco_early_clock $::env(ECO_EARLY_CLOCK_REGISTERS) $::env(ECO_EARLY_CLOCK_LEVELS) $::env(ECO_EARLY_CLOCK_CELL)
}
if {[info exists ::env(ECO_DELAY_TILES)] && $::env(ECO_DELAY_TILES) ne ""} {
  eco_delay_tiles $::env(ECO_DELAY_TILES) $::env(ECO_DELAY_TILE_CELL)
}
if {[info exists ::env(ECO_CLOCK_RESIZE)] && $::env(ECO_CLOCK_RESIZE) ne ""} {
  eco_clock_resize $::env(ECO_CLOCK_RESIZE)
}
if {[info exists ::env(ECO_GATE_DELAY)] && $::env(ECO_GATE_DELAY) ne ""} {
  eco_gate_delay $::env(ECO_GATE_DELAY) $::env(ECO_GATE_DELAY_CELL)
}
if {[info exists ::env(ECO_SRAM_CLOCK_BELOW)] && $::env(ECO_SRAM_CLOCK_BELOW) ne ""} {
  eco_sram_clocks $::env(ECO_SRAM_CLOCK_BELOW) $::env(ECO_SRAM_CLOCK_CELL) $::env(ECO_SRAM_CLOCK_MOST)
}
if {[info exists ::env(ECO_EARLY_PIN_LATE)] && $::env(ECO_EARLY_PIN_LATE) ne ""} {
  eco_early_pins $::env(ECO_EARLY_PIN_LATE) $::env(ECO_EARLY_PIN_CELL) $::env(ECO_EARLY_PIN_MOST)
}
# The useful-skew chains come last among the clock edits, so that their stop reads the window that the
# other edits leave: run AI, with the chains ahead of the early-pin buffers, measured the earliest clock pin
# before those buffers raised it, and each chain stopped at one buffer.
if {[info exists ::env(ECO_LATE_CLOCK_REGISTERS)] && $::env(ECO_LATE_CLOCK_REGISTERS) ne ""} {
  eco_late_clock $::env(ECO_LATE_CLOCK_REGISTERS) $::env(ECO_LATE_CLOCK_STAGES) $::env(ECO_LATE_CLOCK_CELL)
}
if {[info exists ::env(ECO_RESET_DELAY_REGISTERS)] && $::env(ECO_RESET_DELAY_REGISTERS) ne ""} {
  eco_reset_delay $::env(ECO_RESET_DELAY_REGISTERS) $::env(ECO_RESET_DELAY_PIN) $::env(ECO_RESET_DELAY_CELL)
}
if {[info exists ::env(ECO_MACRO_OUTPUT_CAP)] && $::env(ECO_MACRO_OUTPUT_CAP) ne ""} {
  eco_macro_outputs $::env(ECO_MACRO_OUTPUT_CAP) $::env(ECO_MACRO_OUTPUT_CELL) edit
}
puts "eco: clock pins of the top after the clock edits (new nets without wires)"
eco_skew_judge edited

# Antenna values for the tiles' pins
# The tile's abstract has no antenna values, and a top wire that ends on a tile input went unseen: a probe
# of run Y's GDS with a stricter copy of the kit's antenna deck (diodes and drivers counted only where a
# layer at or below the wire joins them) read a cumulative ratio of 320 on the gate behind
# u_tile2/scan_in[0], whose 150 um Metal4 stub from the pin reached the rest of the net, its driver and
# its diode beside the pin only through Metal5. From here on, the checker and the repairs below see the
# tile's gate and diffusion areas (flow/top/tile_antenna.tcl, from the tile's antenna view).
source flow/top/tile_antenna.tcl
tile_antenna_load stub_tile $::env(TILE_ANTENNA_VIEW) $::env(TILE_ANTENNA_LIMIT) $::env(TILE_ANTENNA_FLOOR)
# The SRAMs' own wiring behind their inputs (flow/top/macro_antenna.tcl): with MACRO_ANTENNA_LIMIT set,
# the repairs below also mend each SRAM input whose ratio outside plus the SRAM's own exceeds it. Empty,
# the stage does not look at them (the default; run AD, with the limit at 190, raised the clock spread
# over 0.6 ns, see flow/top/settings.mk).
source flow/top/macro_antenna.tcl
set ::macro_antenna_on [expr {[info exists ::env(MACRO_ANTENNA_LIMIT)] && $::env(MACRO_ANTENNA_LIMIT) ne ""}]
set ::macro_antenna_gates [dict create]
if {$::macro_antenna_on} {
  macro_antenna_load $::env(MACRO_ANTENNA_LEFS)
}
proc eco_macro_antenna_pins {report} {
  if {!$::macro_antenna_on} {
    return [dict create]
  }
  return [macro_antenna_pins $::env(MACRO_ANTENNA_LIMIT) $::env(TILE_ANTENNA_LIMIT) $report]
}

# Antenna violations that the route's repair left
# In run Q the route's three rounds of repair left three nets over the ratio of 200: two lane inputs on
# Metal3 at the inputs of their port buffers (215.1 and 207.6), whose diodes the repair had placed 35 to
# 80 um away and joined on Metal4, and a register output on Metal2 at a scan data input (247.8). The ratio
# is the wire's area over the gate area of the pin. A buffer at the pin is resized to the first size whose
# input brings the ratio under ECO_ANTENNA_RATIO; at any other pin a buffer goes in beside the pin, of the
# first size that does so, and takes the long wire on its input. At a tile's pin, that buffer stands just
# outside the tile beside the pin, and the short net from its output to the pin carries its driver.
# The gate area of a cell's pin, read from the cell library's LEF (ANTENNAGATEAREA), in um2; that of a
# tile's pin is the one that tile_antenna_load gave it
proc eco_gate_area {master pin_name} {
  if {[$master isBlock]} {
    set key "[$master getName]/$pin_name"
    if {[dict exists $::macro_antenna_gates $key]} {
      return [dict get $::macro_antenna_gates $key]
    }
    if {![dict exists $::tile_antenna_gates $key]} {
      error "eco: no gate area for the block pin $key"
    }
    return [dict get $::tile_antenna_gates $key]
  }
  if {![info exists ::eco_gate_areas]} {
    set ::eco_gate_areas [dict create]
    set file [open $::env(SC_LEF)]
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^MACRO\s+(\S+)} $line -> cell]} {
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
        set key "$cell/$pin"
        if {![dict exists $::eco_gate_areas $key] || [dict get $::eco_gate_areas $key] < $area} {
          dict set ::eco_gate_areas $key $area
        }
      }
    }
    close $file
  }
  set key "[$master getName]/$pin_name"
  return [expr {[dict exists $::eco_gate_areas $key] ? [dict get $::eco_gate_areas $key] : 0.0}]
}

# A place just outside a block beside one of its pins, in database units
proc eco_beside_block_pin {inst term} {
  set iterm [$inst findITerm $term]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco: no shape for the block pin [$inst getName]/$term"
  }
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu 1.0]
  set west [expr {$x - [$box xMin]}]
  set east [expr {[$box xMax] - $x}]
  set south [expr {$y - [$box yMin]}]
  set north [expr {[$box yMax] - $y}]
  set nearest [lindex [lsort -integer [list $west $east $south $north]] 0]
  if {$nearest == $north} {
    return [list $x [expr {[$box yMax] + $gap}]]
  } elseif {$nearest == $west} {
    return [list [expr {[$box xMin] - 5 * $gap}] $y]
  } elseif {$nearest == $east} {
    return [list [expr {[$box xMax] + $gap}] $y]
  }
  return [list $x [expr {[$box yMin] - 5 * $gap}]]
}

proc eco_repair_antennas {report target sizes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  check_antennas -report_file $report
  set text [read [set file [open $report]]]
  close $file
  # The worst cumulative ratio of each violating pin
  set pins [dict create]
  set net ""
  set pin ""
  set ratio 0
  foreach line [split $text "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      continue
    }
    if {[regexp {Cumulative area ratio:\s+(\S+)} $line -> ratio]} {
      continue
    }
    if {[regexp {\(Cumulative area\) \(VIOLATED\)} $line]} {
      set key "$net $pin"
      if {![dict exists $pins $key] || [dict get $pins $key] < $ratio} {
        dict set pins $key $ratio
      }
    }
  }
  # The SRAM inputs over the limit with the SRAM's own wiring; a buffer beside such a pin is sized by
  # the ratio outside, which its input takes over
  dict for {key figures} [eco_macro_antenna_pins [file rootname $report]_macro.txt] {
    if {![dict exists $pins $key]} {
      dict set pins $key [lindex $figures 0]
    }
  }
  set mended 0
  dict for {key ratio} $pins {
    lassign $key net_name pin_name
    # The pin is INSTANCE/TERM, with the instance name escaped as the report prints it
    set cut [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
    set term [string range $pin_name [expr {$cut + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: antenna pin $pin_name names no instance"
    }
    set master [$inst getMaster]
    set area [eco_gate_area $master $term]
    if {$area <= 0} {
      error "eco: no gate area for $pin_name"
    }
    set done 0
    if {[string match sg13g2_buf_* [$master getName]]} {
      foreach size $sizes {
        set candidate [$db findMaster $size]
        set new_area [eco_gate_area $candidate A]
        if {$new_area > $area && $ratio * $area / $new_area < $target} {
          $inst swapMaster $candidate
          $inst setPlacementStatus PLACED
          puts [format "eco: antenna %s at %.1f: %s resized to %s (%.1f)" $net_name $ratio $inst_name $size \
            [expr {$ratio * $area / $new_area}]]
          set done 1
          break
        }
      }
    } else {
      foreach size $sizes {
        set new_area [eco_gate_area [$db findMaster $size] A]
        if {$ratio * $area / $new_area < $target} {
          if {[$master isBlock]} {
            # A block's pin is a bit of a bus port in the timer, named without escapes
            set sta_pin [get_pins $inst_name/$term]
            lassign [eco_beside_block_pin $inst $term] x y
          } else {
            set sta_pin [eco_sta_pin $inst_name/$term]
            lassign [$inst getLocation] x y
          }
          if {[llength $sta_pin] != 1} {
            error "eco: the timer has no pin $pin_name"
          }
          set old_net [[$inst findITerm $term] getNet]
          insert_buffer -buffer_cell $size -load_pins $sta_pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_antenna_$mended -net_name eco_antenna_net_$mended
          if {[[$inst findITerm $term] getNet] eq $old_net} {
            error "eco: no buffer went in before $pin_name"
          }
          puts [format "eco: antenna %s at %.1f: %s put in before %s (%.1f)" $net_name $ratio $size $pin_name \
            [expr {$ratio * $area / $new_area}]]
          set done 1
          break
        }
      }
    }
    if {!$done} {
      error "eco: no buffer size brings $pin_name under the antenna ratio $target"
    }
    incr mended
  }
  puts "eco: $mended antenna pins mended"
}
eco_repair_antennas $reports/${stage}_antennas_before.txt $::env(ECO_ANTENNA_RATIO) $::env(ECO_ANTENNA_BUFFERS)

# Feedthroughs for the nets that cross the lower SRAM row without one (flow/top/eco_feedthroughs.tcl):
# those that the earlier stages left, here, and those that this stage's repairs make, after each repair
# and before legalization. With ECO_FEEDTHROUGH_CELL empty the step is off.
set ::eco_feedthroughs_on [expr {[info exists ::env(ECO_FEEDTHROUGH_CELL)] && $::env(ECO_FEEDTHROUGH_CELL) ne ""}]
if {$::eco_feedthroughs_on} {
  source flow/top/eco_feedthroughs.tcl
}
proc eco_feedthrough_pass {tag} {
  if {$::eco_feedthroughs_on} {
    eco_feedthroughs $::env(ECO_FEEDTHROUGH_CELL) eft_ $tag $::env(ECO_FEEDTHROUGH_ROWS)
  }
}
eco_feedthrough_pass edit
# The repairs may size the new feedthroughs up, and a FIRM cell that grew stays on its neighbours
# (DPL-0033 in run AF, 27 overlaps): before each legalization they become PLACED, so that it can move
# them by the few sites that they grew.
proc eco_free_feedthroughs {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eft_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Slew and capacitance
# Run Q's sign-off read u_inner_ram2's A_ADDR[3] at 0.618 ns of slew against the SRAM's 0.595 ns, and
# u_outer_ram2's B_DOUT[19] driving 68.1 fF against 64 fF, both on nets that the second ECO's new route
# had lengthened. The wires of the nets that this stage leaves alone stay as they are, so a small margin
# serves.
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)

# Setup, then hold
# Run Q's sign-off read -0.436 ns at the slow corner on u_stub_ram0's read loop, whose sg13g2_mux2_1 drove
# 246 fF at a slew of 1.55 ns, and up to -0.212 ns on four other endpoints; hold -0.037 ns at the slow
# corner and -0.038 ns at the fast one.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -repair_tns 100
repair_hold
eco_feedthrough_pass repair
eco_move_sram_diodes $sram_diodes
puts "eco: after the repairs, on the extracted wires (new nets without wires)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Legalize the new and the changed cells alone
set changed 0
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    incr changed
  }
}
puts "eco: $changed cells resized or freed"
eco_free_feedthroughs
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed, or whose cells are new, resized or moved
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [[$inst getMaster] getName] ne [dict get $masters $name] ||
      [$inst getLocation] ne [dict get $places $name]} {
    dict set changed_insts $name 1
  }
}
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    dict set touched $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
      dict set touched $name $net
      break
    }
  }
}
puts "eco: [dict size $changed_insts] cells new, resized or moved"
# With ECO_REROUTE_ALL, every signal wire comes off and the design is routed again from a new global
# route, as in the earlier ECOs.
set unrouted 0
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: wires taken off all $unrouted routed nets"
  global_route -congestion_iterations 50 -verbose
} else {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: wires taken off $unrouted of the [dict size $touched] nets whose pins or cells changed"
  global_route -end_incremental -verbose
}

# Route the changed nets, with the common route stage's repair of antennas
# The short nets between the readout port buffers and the tile pins are freed for antenna repair, as in
# the route after the second ECO (flow/top/eco_route.tcl).
set freed 0
foreach net [$block getNets] {
  if {[string match port_net_readout_* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr freed
  }
}
puts "route: $freed readout port buffer nets freed for antenna repair"
write_db [file rootname $::env(STAGE_OUTPUT)]_edited.odb
source flow/common/detail_route.tcl
file copy -force $::env(STAGE_OUTPUT) [file rootname $::env(STAGE_OUTPUT)]_route0.odb

# Rounds on the route
# A new route moves slack on long nets: in run Q the route after the second ECO read up to 0.45 ns of
# setup worse than that ECO's estimate. While the extracted route misses setup, hold, slew, capacitance
# or the antenna ratio, a round repairs it among locked cells and routes again in this session,
# where the detailed router keeps its own wiring of the nets that did not change (ECO_POST_ROUNDS rounds
# at most). A fresh session cannot do that (see the top of this script). Each round's route is kept
# beside the output as <stage>_routeN.odb.
# Each repair drops the extracted parasitics of the nets that it changes, and the timer then uses the
# library's wire load model on them: in run T's first round, setup repair saw 67 violating endpoints
# where a session of its own on the same wires saw 2. Runs V and W tried swaps of masters and moves of
# buffers beside weak drivers ahead of the repairs, and run W's setup went from -0.621 to -0.899 and
# -1.050 ns in two rounds (TNS -2.995 to -81.5 ns, both corners), against run U's -0.430 ns after three;
# the rounds keep run U's repairs.
#
# The status judges setup and hold as sign-off's functional mode does, with the SDC's case analysis on
# the test controls, and then frees them again for the repairs (FLOW_FREE_PORTS). Freed, scan_en and
# test_mode open the test-mode reset bypass from rst_n into the tiles' rst_n under the SDC's 3.0 ns
# bound on rst_n, a path that neither mode has: on run AA's routes it read -0.373 to -0.374 ns in every
# round, so the rounds always ran to their limit, and on rebuild re the third round, which only that
# path started, stopped the stage on RSZ-0074. Tied, the same routes read setup +0.062, +0.061, +0.061
# and +0.061 ns (routes 0 to 3, each read in a session of its own on the routes kept beside run AA's
# output) with the same hold. Slew and capacitance are counted freed, which includes the test controls'
# own nets.
proc eco_route_status {spef} {
  load_extracted_wires $spef
  read_sdc $::env(FLOW_SDC)
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  report_tns -max -digits 3
  report_tns -min -digits 3
  read_constraints
  puts "eco: route status with the test controls freed: setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
  set macro [dict size [eco_macro_antenna_pins \
    $::env(REPORT_DIR)/[file rootname [file tail $spef]]_macro_antennas.txt]]
  set status [dict create setup $setup hold $hold \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] antenna [expr {[check_antennas] + $macro}]]
  puts "eco: route status [dict map {key value} $status {format %s $value}]"
  return $status
}

# The fanout count is reported and not judged here: the timer counts the antenna diodes on a net as
# loads, and run T's route read clock gate buffers at up to 15 loads where sign-off, on run Q's
# route, counted 6 on the same nets.
proc eco_route_clean {status} {
  return [expr {[dict get $status setup] >= 0 && [dict get $status hold] >= 0 && [dict get $status slew] == 0 &&
    [dict get $status capacitance] == 0 && [dict get $status antenna] == 0}]
}

set rounds [expr {[info exists ::env(ECO_POST_ROUNDS)] ? $::env(ECO_POST_ROUNDS) : 0}]
set base [file rootname $::env(STAGE_OUTPUT)]
set routed 0
set measured 0
for {set round 1} {$round <= $rounds} {incr round} {
  set status [eco_route_status ${base}_route[expr {$round - 1}].spef]
  set measured 1
  if {[eco_route_clean $status]} {
    puts "eco: the route of round [expr {$round - 1}] is clean"
    break
  }
  puts "eco: round $round on the route"
  set locked {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  if {[dict get $status antenna] > 0} {
    eco_repair_antennas $reports/${stage}_antennas_round$round.txt $::env(ECO_ANTENNA_RATIO) $::env(ECO_ANTENNA_BUFFERS)
  }
  if {[info exists ::env(ECO_MACRO_OUTPUT_CAP)] && $::env(ECO_MACRO_OUTPUT_CAP) ne ""} {
    eco_macro_outputs $::env(ECO_MACRO_OUTPUT_CAP) $::env(ECO_MACRO_OUTPUT_CELL) round$round
  }
  if {[dict get $status capacitance] > 0} {
    eco_capacitance_drivers $::env(ECO_CAPACITANCE_CELL) round$round
  }
  repair_design -slew_margin $::env(ECO_POST_DESIGN_MARGIN) -cap_margin $::env(ECO_POST_DESIGN_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_POST_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -repair_tns 100
  set ::env(HOLD_MARGIN) $::env(ECO_POST_HOLD_MARGIN)
  repair_hold
  eco_feedthrough_pass round$round
  eco_move_sram_diodes $sram_diodes
  puts "eco: round $round added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  foreach inst $locked {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  eco_free_feedthroughs
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -verbose
  detailed_route {*}$route_options
  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < $::env(ANTENNA_ROUNDS)} {
    incr antenna_round
    puts "route: round $round, antenna repair round $antenna_round"
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin 10
    detailed_route {*}$route_options
  }
  write_db ${base}_route$round.odb
  set routed $round
  set measured 0
}
if {$rounds > 0} {
  if {!$measured} {
    set status [eco_route_status ${base}_route$routed.spef]
  }
  puts "eco: the final route, after $routed rounds, is [expr {[eco_route_clean $status] ? "clean" : "not clean"}]"
  check_antennas -report_file $reports/${stage}_antennas.txt
  eco_macro_antenna_pins $reports/${stage}_macro_antennas.txt
  # The clock arrivals on the final route's extracted wires: outside the guard band, the stage stops and
  # keeps the route as <stage>_missed.odb.
  set misses [eco_skew_judge routed]
  if {[llength $misses]} {
    file copy -force ${base}_route$routed.odb ${base}_missed.odb
    error "eco: the routed clock arrivals lie outside the guard band: [join $misses {; }]"
  }
  puts "eco: the routed clock arrivals lie within the guard band"
  # The output is the last route as the router wrote it. The extraction orders every wire again and
  # drops the router's patches: run U's output, written after its last extraction, read 28,984 Metal2,
  # 5,599 Metal3 and 2,288 Metal4 minimum-area violations at sign-off, and its last route before that
  # extraction, 12_5_eco_route3.odb, passed the routing rules.
  file copy -force ${base}_route$routed.odb $::env(STAGE_OUTPUT)
}
