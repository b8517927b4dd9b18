# Flat timing across the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_run [file normalize $::env(TOP_RUN)]
set tile_run [file normalize $::env(TILE_RUN)]
set report_dir [file normalize $::env(FLAT_REPORTS)]
file mkdir $report_dir
puts "flat_timing: mode $mode, corner $corner"
puts "flat_timing: top from $top_run, tile from $tile_run"

# Read the corner's views
# The standard cells' views are those that the flow and sign-off read, from FLAT_CELL_DIR (the platform's
# lib folder, revision 0.1.3 of the cell library). Until run X the check read the kit's own copy, revision
# 0.1.4, whose cells are a few percent slower at the slow corner: on run X it read setup -0.080 ns on
# crossing_ready, where sign-off read +0.089 ns on the same path, and hold -0.011 ns at the fast corner
# against sign-off's +0.041 ns. The SRAM views come from the kit's own folder, because the platform's copy
# of the 256x48 view gives its outputs a max_capacitance in farads.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists ::env(FLAT_CELL_DIR)] || ![file isdirectory $::env(FLAT_CELL_DIR)]} {
  error "flat_timing: FLAT_CELL_DIR names no folder of cell views"
}
set corners {
  slow {spef slow_1p08V_125C cells slow_1p08V_125C srams slow_1p08V_125C}
  fast {spef fast_1p32V_m40C cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
set views [dict get $corners $corner]
read_liberty $::env(FLAT_CELL_DIR)/sg13g2_stdcell_[dict get $views cells].lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $views srams].lib
}

# Link the top with the tile netlist in place of its abstract
read_verilog $tile_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design stub_finder
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
foreach tile $tiles {
  if {[get_cells -quiet $tile] eq "" || [get_property [get_cells $tile] ref_name] ne "stub_tile"} {
    error "$tile is not an instance of stub_tile"
  }
}
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# Read parasitics of every level
# A flat layout with slashes in its names is extracted with the divider '|', which the reader must be told.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc read_all_parasitics {} {
  global top_run tile_run views tiles
  read_parasitics $top_run/parasitics/[dict get $views spef].spef
  foreach tile $tiles {
    read_parasitics $tile_run/parasitics/[dict get $views spef].spef -path $tile
  }
}

# Read the parasitics before the constraints, which count the port budgets from the mean register
# arrival with wires
read_all_parasitics

# Read the top's constraints of the mode
set ::clock_tree_built 1
set previous [pwd]
cd $root
source constraints/stub_finder_$mode.sdc
cd $previous
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because a port load set by the constraints is timed wrongly until then
read_all_parasitics

# Hold every driver with a load to its parasitics
# The unannotated drivers that drive nothing are the floating outputs of clock loads and SRAM ports.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
set floating 0
set bare {}
set channel [open $report_dir/annotation.txt]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  if {$net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr floating
  } else {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "[llength $bare] drivers with loads have no parasitics, first [lindex $bare 0]"
}
puts "flat_timing: parasitics on every loaded net, $floating unannotated drivers drive nothing"

# Collect the boundary pins of every path between levels
# Each group names the tile pins that a path between the levels crosses. The readout bus and the links
# cross one tile's input pins on the way from the previous level, so those pins name the stage.
set groups {}
dict set groups "readout readout_in -> u_tile0" {u_tile0/readout_in*}
foreach west {0 1 2} {
  set east [expr {$west + 1}]
  dict set groups "readout u_tile$west -> u_tile$east" u_tile$east/readout_in*
}
dict set groups "readout u_tile3 -> readout_out" {u_tile3/readout_out*}
foreach west {0 1 2} {
  set east [expr {$west + 1}]
  dict set groups "link u_tile$west -> u_tile$east" u_tile$east/west_in_*
  dict set groups "link u_tile$east -> u_tile$west" u_tile$west/east_in_*
}
foreach tile $tiles {
  dict set groups "feed top -> $tile" [lmap name {hit_valid hit_outer hit_last hit_column* hit_time* hit_tot* hit_index* hit_forward_*} {
    string cat $tile/ $name
  }]
  dict set groups "config top -> $tile" $tile/cfg_*
  dict set groups "stub $tile -> top" [lmap name {stub_valid stub_end stub_data* hit_ready} { string cat $tile/ $name }]
  dict set groups "stub top -> $tile" $tile/stub_ready
  dict set groups "reset top -> $tile" $tile/rst_n
  dict set groups "scan top -> $tile" $tile/scan_in*
  dict set groups "scan $tile -> top" $tile/scan_out*
}

# Stop here when another script shares the session
if {[info exists ::flat_load_only]} {
  return
}

# Report the worst paths of the whole block
set prefix $report_dir/${mode}_$corner
file delete ${prefix}_paths.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${prefix}_hold.rpt
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "flat_timing: worst setup %.3f ns, worst hold %.3f ns" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]

# Hold every boundary pin to a timed path
# A tile pin is hierarchical and has no slack of its own, so each pin takes the worst slack of the leaf
# loads beyond it. A pin that a tie cell holds is reported as tied.
proc far_loads {pin} {
  if {[get_property $pin direction] eq "input"} {
    return [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
  }
  set net [get_nets -of_objects $pin]
  set loads [lmap port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    sta::get_port_pin_error port $port
  }]
  foreach other [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $other is_hierarchical]} {
      lappend loads {*}[far_loads $other]
    } else {
      lappend loads $other
    }
  }
  return $loads
}

proc boundary_slack {pin side} {
  set worst ""
  set loads [far_loads $pin]
  if {![llength $loads]} {
    return open
  }
  set tied 1
  foreach load $loads {
    if {[sta::pin_sim_logic_value $load] ni {0 1}} {
      set tied 0
    }
    set slack [get_property $load slack_$side]
    if {$slack ne "INF" && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    return [format %.3f $worst]
  }
  return [expr {$tied ? "tied" : "untimed"}]
}

set table [open ${prefix}_boundary.txt w]
puts $table [format "%-32s %-40s %9s %9s" group pin setup hold]
set failures {}
set group_count 0
dict for {group patterns} $groups {
  set pins [get_pins $patterns]
  set untimed {}
  set worst_setup ""
  set worst_hold ""
  foreach pin $pins {
    set name [get_full_name $pin]
    set setup [boundary_slack $pin max]
    set hold [boundary_slack $pin min]
    puts $table [format "%-32s %-40s %9s %9s" $group $name $setup $hold]
    if {"untimed" in [list $setup $hold] || "open" in [list $setup $hold]} {
      lappend untimed $name
    }
    if {[string is double $setup] && ($worst_setup eq "" || $setup < $worst_setup)} {
      set worst_setup $setup
    }
    if {[string is double $hold] && ($worst_hold eq "" || $hold < $worst_hold)} {
      set worst_hold $hold
    }
  }
  incr group_count
  set verdict pass
  if {[llength $untimed] || ($worst_setup ne "" && $worst_setup < 0) || ($worst_hold ne "" && $worst_hold < 0)} {
    set verdict FAIL
    lappend failures $group
  }
  puts [format "flat_timing: %-4s %-32s %4d pins, setup %8s, hold %8s%s" $verdict $group [llength $pins] \
    [expr {$worst_setup eq "" ? "-" : $worst_setup}] [expr {$worst_hold eq "" ? "-" : $worst_hold}] \
    [expr {[llength $untimed] ? ", [llength $untimed] untimed or open" : ""}]]

  # Write the worst path of the group
  if {$worst_setup ne "" || $worst_hold ne ""} {
    set paths ${prefix}_paths.rpt
    set channel [open $paths a]
    puts $channel "\n#### $group\n"
    close $channel
    report_checks -through $pins -path_delay min_max -format full_clock_expanded -digits 3 >> $paths
  }
}
close $table

# Judge the whole block
set summary [format "%d of %d boundary groups fail, worst setup %.3f ns, worst hold %.3f ns" [llength $failures] \
  $group_count [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]
if {[llength $failures] || $setup_slack < 0 || $hold_slack < 0} {
  puts "flat_timing: FAIL $mode $corner: $summary"
  exit 1
}
puts "flat_timing: PASS $mode $corner: $summary"
