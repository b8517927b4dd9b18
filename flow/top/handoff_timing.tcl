# Timing of the top's hand-off files, one corner and mode a session
#
# Reads what chip integration receives: the hand-off netlist (build/stub_finder/stub_finder.v), the
# corner's hand-off SPEF (build/stub_finder/handoff/), the tile's Liberty view of that corner, the kit's
# SRAM views and the platform's standard-cell views, with the mode's constraints. It prints the worst
# setup and hold slack and the worst slack of the paths from scan_en, so that the figures can be set
# beside sign-off's. It is a report, not a check: it passes or fails nothing, but it stops with an error
# when a file is missing, and it prints the count of nets without parasitics.
#   HANDOFF_CORNER  slow, typ or fast
#   HANDOFF_MODE    func or shift
#   HANDOFF_BUILD   the top's build folder
#   HANDOFF_TILE    the tile's build folder (its final Liberty views)
#   HANDOFF_CELLS   the folder of the standard cells' Liberty views

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set build [file normalize $::env(HANDOFF_BUILD)]
set tile [file normalize $::env(HANDOFF_TILE)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C}
  typ {cells typ_1p20V_25C srams typ_1p20V_25C}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  error "handoff_timing: no corner $corner"
}
set files [list $::env(HANDOFF_CELLS)/sg13g2_stdcell_[dict get $views $corner cells].lib]
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend files $kit/sg13g2_sram/lib/${sram}_[dict get $views $corner srams].lib
}
lappend files $tile/stub_tile_$corner.lib
set netlist $build/stub_finder.v
set spef $build/handoff/stub_finder_$corner.spef
foreach file [concat $files [list $netlist $spef]] {
  if {![file readable $file]} {
    error "handoff_timing: there is no file $file"
  }
}
foreach file $files {
  read_liberty $file
}
read_verilog $netlist
link_design stub_finder
puts "handoff_timing: mode $mode, corner $corner, $spef"

# The parasitics are read before the constraints, which count the port budgets from the mean register
# arrival with wires, and again after them, as sign-off's flat reading does.
read_spef $spef
set ::clock_tree_built 1
source constraints/stub_finder_$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

report_parasitic_annotation

proc worst {kind args} {
  # One path for each path group (clock, gated clock, asynchronous), and the worst of them
  set slacks [lmap path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return "none"
  }
  return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}
puts "handoff_timing: setup [worst max] hold [worst min]"
puts "handoff_timing: from scan_en setup [worst max -from [get_ports scan_en]] hold [worst min -from [get_ports scan_en]]"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
