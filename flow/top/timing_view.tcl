# Top timing view
source flow/common/open.tcl
source flow/common/extract.tcl

# Time the extracted wires of the loaded corner
load_extracted_wires [file rootname $::env(VIEW_LIB)].spef
read_constraints

# Write the timing model
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
