# Hand-off netlist, parasitics and constraints of a final database
# The session loads the slow corner and the functional constraints with the built tree. The parasitics come
# from the platform's extraction rules, which have one corner, so one SPEF serves every corner.
source flow/common/open.tcl

# Write the netlist without fill
write_verilog -remove_cells $::env(FILL_CELLS) $::env(HANDOFF_NETLIST)
puts "handoff: wrote $::env(HANDOFF_NETLIST)"

# Write the extracted parasitics
source flow/common/extract.tcl
load_extracted_wires $::env(HANDOFF_SPEF)
read_constraints
puts "handoff: wrote $::env(HANDOFF_SPEF)"

# Write the constraints as this session read them, with the propagated clock
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: wrote $::env(HANDOFF_SDC)"
