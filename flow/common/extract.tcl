# Extracted wires for timing
# Extraction alone left the wire capacitance of routed nets at zero in the timer (0 fF on an 865 um readout
# net of the tile), while the SPEF that it writes holds it (165 fF). The wires are therefore written to a
# SPEF and read back before any timing.
proc load_extracted_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
