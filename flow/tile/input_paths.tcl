# Neighbour input paths
source flow/common/open.tcl
if {$::env(REPORT_PARASITICS) eq "extract"} {
  source flow/common/extract.tcl
  load_extracted_wires [file rootname $::env(INPUT_REPORT)].spef
} else {
  estimate_parasitics -$::env(REPORT_PARASITICS)
}
read_constraints

set block [ord::get_db_block]
set lines {}
set misses 0
set delay_cells 0
set ports 0
set worst_slack 1e9

foreach pattern $::env(INPUT_PORTS) {
  set names {}
  foreach port_object [get_ports $pattern] {
    lappend names [get_name $port_object]
  }
  foreach port [lsort -dictionary $names] {
    incr ports

    # Follow the port through buffers and delay cells
    set chain {}
    set ends {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # An antenna diode is no load: the routed tile has them on the long readout wires
        if {$master eq "sg13g2_antennanp"} {
          continue
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend chain [regsub {^sg13g2_} $master {}]
          if {[string match sg13g2_dlygate* $master]} {
            incr delay_cells
          }
          lappend nets [[$inst findITerm X] getNet]
        } else {
          lappend ends [list $inst [[$iterm getMTerm] getName] $master]
        }
      }
    }

    # Accept only flop data inputs at the end
    set text {}
    foreach end $ends {
      lassign $end inst pin master
      set pin_name [$inst getName]/$pin
      if {![[$inst getMaster] isSequential] || $pin ne "D"} {
        incr misses
        lappend text "$pin_name ($master) is no flop data input"
        continue
      }
      set slack [get_property [get_pins $pin_name] slack_min]
      set worst_slack [expr {min($worst_slack, $slack)}]
      lappend text [format "%s hold slack %.3f" $pin_name $slack]
    }
    if {![llength $ends]} {
      incr misses
      lappend text "no load"
    }
    lappend lines "$port: [join $chain { }] -> [join $text {, }]"
  }
}

# Write the list and its summary
set summary [format "input paths: %d ports, %d delay cells, %d misses, worst hold slack %.3f ns at the %s corner" \
  $ports $delay_cells $misses $worst_slack $::env(CORNERS)]
set channel [open $::env(INPUT_REPORT) w]
puts $channel $summary
puts $channel [join $lines \n]
close $channel
puts $summary
if {$misses} {
  exit 1
}
