# Hand-off netlist, parasitics and constraints of a final database
source flow/common/open.tcl

# Write the netlist without fill
write_verilog -remove_cells $::env(FILL_CELLS) $::env(HANDOFF_NETLIST)
puts "handoff: wrote $::env(HANDOFF_NETLIST)"

# Write the parasitics of each corner
# The platform's extraction rules have one corner, so each corner's file is the nominal extraction with
# its capacitance scaled as the flow and sign-off scale it (RCX_CAP_SCALE). The files sit in a folder that
# no other step writes, and the nominal extraction is not handed over.
set spef_dir $::env(HANDOFF_SPEF_DIR)
file mkdir $spef_dir
set nominal [file join $spef_dir nominal.tmp]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal
foreach {corner scale} $::env(RCX_CAP_SCALE) {
  set spef [file join $spef_dir $::env(DESIGN_NAME)_$corner.spef]
  puts [exec python3 flow/common/scale_spef.py $nominal $spef $scale]
  puts "handoff: wrote $spef"
}
file delete $nominal

# Write the constraints as this session read them, with the propagated clock
read_constraints
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: wrote $::env(HANDOFF_SDC)"
