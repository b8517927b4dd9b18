# Extracted wires for timing
# Extraction alone left the wire capacitance of routed nets at zero in the timer (0 fF on an 865 um readout
# net of the tile), while the SPEF that it writes holds it (165 fF). The wires are therefore written to a
# SPEF and read back before any timing.
#
# The platform's rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and by 0.88
# at the fast one, so each loaded corner reads a copy scaled the same way. With the nominal wires the flow
# read the tile's readout and clock gate paths 0.2 to 0.3 ns better than sign-off; with the scaled copies it
# read the same -0.170 ns of setup and -0.040 ns of hold.
proc load_extracted_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set scaled [file rootname $spef]_$corner.spef
    puts [exec python3 flow/common/scale_spef.py $spef $scaled [dict get $::env(RCX_CAP_SCALE) $corner]]
    read_spef -corner $corner $scaled
  }
}
