# Tile views
source flow/common/open.tcl

# Write the abstract
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}

# Write the timing view of the loaded corner
# The session reads constraints without port drivers, because write_timing_model would count the clock
# port's driving cell into every arc and so hide hold misses at the top.
if {[info exists ::env(VIEW_LIB)]} {
  if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "extract"} {
    source flow/common/extract.tcl
    load_extracted_wires [file rootname $::env(VIEW_LIB)].spef
    read_constraints
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
  puts "views: wrote $::env(VIEW_LIB)"
}
