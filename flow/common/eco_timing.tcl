# Timing ECO on the routed database
# The stage reads the detailed route and times it with extracted wires. It resizes cells where setup fails
# and adds delay cells where hold fails, legalizes them among locked cells, and then routes the design
# again from a new global route, which the next stage details.
source flow/common/open.tcl
set block [ord::get_db_block]

# Time the routed wires
# The constraints are read again once the wires are extracted, because the port budgets refer to the
# register whose clock arrival is the mean, and without wires another register is chosen.
source flow/common/extract.tcl
load_extracted_wires [file rootname $::env(STAGE_OUTPUT)].spef
read_constraints
puts "eco: before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Lock the placed cells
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

# Resize for setup, then add delay cells for hold
# Setup repair keeps every buffer, because the delay cells of the neighbour inputs are buffers too. The
# incremental global route must be open, or resizing a cell crashes in the router's callback.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -repair_tns 100
repair_hold

# Mend the hold misses that repair_hold leaves
# On the tile, repair_hold left the readout inputs behind their port buffers at -0.017 ns, unchanged after
# inserting 15 cells elsewhere, while setup at the slow corner had 0.78 ns to spare on them. A delay cell
# goes in where a hold miss remains, in up to three rounds: before the input of the buffer that drives the
# endpoint, where there is one, since a delay cell behind a port buffer that drives a wire across the tile
# saw a slew of 1.1 ns and took 0.65 ns at the slow corner; else before the endpoint itself. It goes in
# only where setup keeps ECO_SETUP_FLOOR at the point of insertion. New nets have no extracted wires; the
# cell stands beside the pin that it drives.
proc eco_hold_target {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 1} {
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      return [list [get_pins -of_objects $cell -filter "direction==input"] $drivers]
    }
  }
  return [list $pin $pin]
}
set mended 0
for {set round 1} {$round <= 3} {incr round} {
  # The endpoints are read from the text of report_checks, because get_property on the path ends of
  # find_timing_paths crashed in sta::Properties::getProperty once repair_hold had inserted 80 cells.
  report_worst_slack -min -digits 3
  set targets [dict create]
  sta::redirect_string_begin
  report_checks -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 3
  set ends [sta::redirect_string_end]
  foreach line [split $ends "\n"] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+\S+\s+\((VIOLATED|MET)\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      puts "eco: endpoint $name not found, left as it is"
      continue
    }
    lassign [eco_hold_target $pin] target timed
    set setup [get_property $timed slack_max]
    if {$setup < $::env(ECO_SETUP_FLOOR)} {
      puts "eco: [get_full_name $pin] keeps its hold miss, setup slack $setup at [get_full_name $timed]"
      continue
    }
    dict set targets [get_full_name $target] $target
  }
  if {![dict size $targets]} {
    break
  }
  dict for {name target} $targets {
    set location [[[sta::sta_to_db_pin $target] getInst] getLocation]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $target \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    incr mended
  }
  puts "eco: round $round put delay cells before [dict size $targets] pins"
}
puts "eco: $mended delay cells put in"
report_worst_slack -min -digits 3
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Legalize the new and the resized cells alone
# A resized cell grows in place and can overlap its neighbour, so it is freed for legalization.
set resized 0
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized cells resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental

# Take every signal wire off and route globally again
# Routing only the touched nets from an incremental global route left a diagonal segment on an untouched
# port net, which the detailed router refuses (DRT-1010).
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: wires taken off $unrouted nets"
global_route -congestion_iterations 50 -verbose

# Repair slew and capacitance on the new global route, where ECO_ROUTE_REPAIR is 1
# The repair above times the old route. In the tile's runs P and Q an a221oi_1 that drives 378 um to two
# loads passed it and then read 2.57 to 2.65 ns of slew against 2.507 on the new route. The new route's
# estimate sees such nets; the buffers and resized cells are legalized alone and routed incrementally.
if {[info exists ::env(ECO_ROUTE_REPAIR)] && $::env(ECO_ROUTE_REPAIR)} {
  estimate_parasitics -global_routing
  read_constraints
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set cells_routed [llength [$block getInsts]]
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  foreach inst $placed {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  puts "eco: [expr {[llength [$block getInsts]] - $cells_routed}] cells added on the new global route"
}

# Time the new global route
estimate_parasitics -global_routing
read_constraints
puts "eco: after the ECO, estimated from the global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
write_db $::env(STAGE_OUTPUT)
