# Top power grid
source flow/common/open.tcl

# Remove rows under the tiles and SRAMs
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Keep the standard-cell wells away from the SRAMs
# The SRAMs' n-wells reach their outline. Run L's sign-off found 211 NW.b1 markers (p-well under 1.8 um
# between n-wells of different nets): above the 256x48 SRAM of the lower row, whose top edge lies 2.18 um
# under a flipped row with its n-well at the bottom, and at the lower corners of every SRAM, beside the
# rows of the side halos. Rows are therefore cut back to TOP_SRAM_ROW_HALO around each SRAM; the
# tiles keep the halo of cut_rows.
proc cut_rows_around {inst halo} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set cut 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= $y1 || [$rbox yMin] >= $y2 || [$rbox xMax] <= $x1 || [$rbox xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    # Sites wholly west of x1, and sites wholly east of x2
    set west [expr {max(0, ($x1 - $origin) / $step)}]
    set east_first [expr {max(0, ($x2 - $origin + $step - 1) / $step)}]
    set east [expr {$sites - $east_first}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $origin $y $orient HORIZONTAL [expr {min($west, $sites)}] $step
    }
    if {$east > 0} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin + $east_first * $step}] $y $orient HORIZONTAL \
        $east $step
    }
    incr cut
  }
  return $cut
}
set sram_row_halo [ord::microns_to_dbu $::env(TOP_SRAM_ROW_HALO)]
set rows_cut 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact [list $::env(TOP_LANE_SRAM) $::env(TOP_STUB_SRAM)] [[$inst getMaster] getName]] >= 0} {
    incr rows_cut [cut_rows_around $inst $sram_row_halo]
  }
}
puts "pdn: $rows_cut rows cut back to $::env(TOP_SRAM_ROW_HALO) um around the SRAMs"

# Connect cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the top's supply pins on TopMetal2
# A TopMetal2 line of 5 um needs 5 um to any line beside it over 50 um (TM2.bR). The ring keeps
# that spacing and that offset from the core, and the straps end inside the core.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $::env(TOP_RING_WIDTH) \
  -spacings $::env(TOP_RING_SPACING) -core_offsets $::env(TOP_RING_OFFSET)
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(TOP_TM1_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(TOP_TM2_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells [list $::env(TOP_LANE_SRAM) $::env(TOP_STUB_SRAM)] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(TOP_SRAM_STRAP_WIDTH) \
  -pitch $::env(TOP_SRAM_STRAP_PITCH) -offset $::env(TOP_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the tiles' Metal5 supply pins to TopMetal1
define_pdn_grid -name tile -macro -cells stub_tile -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen
write_db $::env(STAGE_OUTPUT)
