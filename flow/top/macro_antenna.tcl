# Antenna ratios at the SRAMs' inputs with the SRAMs' own wiring
# The SRAM's LEF gives each input the cumulative area ratio of the SRAM's own wiring up to the pin
# (ANTENNAMAXAREACAR, 9 to 82 on the lane SRAM's address pins), and check_antennas does not add it to
# the wire outside: in run AC's GDS a stricter copy of the kit's antenna deck read 229.5 on the gate
# behind u_inner_ram3's B_ADDR[4], where check_antennas read a cumulative 154.90 up to Metal4 and the LEF
# gives 74.26 (154.90 + 74.26 = 229.16). The procs below add the two on each metal layer that no diode
# or driver protects (where the checker's required cumulative ratio is the plain limit).
#
# macro_antenna_load reads the LEFs and keeps, for each input pin of each macro with antenna values,
# its largest internal ratio and its gate area. It stops on a LEF without such a pin.
proc macro_antenna_load {lefs} {
  set ::macro_antenna_internal [dict create]
  set ::macro_antenna_gates [dict create]
  foreach lef $lefs {
    set file [open $lef]
    set cell ""
    set pin ""
    set input 0
    set found 0
    while {[gets $file line] >= 0} {
      if {[regexp {^MACRO\s+(\S+)} $line -> cell]} {
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set input 0
        continue
      }
      if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        set input 1
        continue
      }
      if {!$input || $cell eq "" || $pin eq ""} {
        continue
      }
      set key "$cell/$pin"
      foreach {pattern name} {{ANTENNAMAXAREACAR\s+(\S+)} ::macro_antenna_internal
                              {ANTENNAGATEAREA\s+(\S+)} ::macro_antenna_gates} {
        if {[regexp $pattern $line -> value]} {
          if {![string is double -strict $value]} {
            error "macro_antenna: cannot read '$line' in $lef"
          }
          if {![dict exists [set $name] $key] || [dict get [set $name] $key] < $value} {
            dict set $name $key $value
          }
          incr found
        }
      }
    }
    close $file
    if {$found == 0} {
      error "macro_antenna: no input with antenna values in $lef"
    }
  }
  puts "macro_antenna: [dict size $::macro_antenna_internal] macro inputs with an internal ratio"
}

# macro_antenna_pins checks each net into such a macro input and returns a dict, for each pin whose
# worst unprotected cumulative ratio plus its internal ratio exceeds the limit, of
# "net pin" -> {external total}, the external ratio being the checker's own on that layer (the key is
# the string that eco_repair_antennas makes of the checker's own violations). It writes
# every such pin's figures to the report, and stops on a checker report that it cannot read.
proc macro_antenna_pins {limit plain report} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set key "$master/[[$iterm getMTerm] getName]"
      if {[dict exists $::macro_antenna_internal $key] && [$iterm getNet] ne "NULL" &&
          ![[$iterm getNet] isSpecial]} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  set scratch [file rootname $report]_net.txt
  set worst [dict create]
  foreach net_name [dict keys $nets] {
    check_antennas -net $net_name -verbose -report_file $scratch
    set file [open $scratch]
    set text [read $file]
    close $file
    set pin ""
    set master ""
    set layer ""
    set cumulative ""
    set read 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
        set layer ""
        continue
      }
      if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
        set cumulative ""
        continue
      }
      if {[regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> value]} {
        set cumulative $value
        continue
      }
      if {[regexp {^\s+Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> required]} {
        if {$cumulative eq "" || $pin eq ""} {
          error "macro_antenna: cannot read the checker's report on $net_name at '$line'"
        }
        incr read
        set term [string range $pin [expr {[string last / $pin] + 1}] end]
        set key "$master/$term"
        if {[dict exists $::macro_antenna_internal $key] && $required == $plain} {
          set total [expr {$cumulative + [dict get $::macro_antenna_internal $key]}]
          # The key is written as eco_repair_antennas writes the checker's own pins, "net pin"
          set id "$net_name $pin"
          if {![dict exists $worst $id] || [lindex [dict get $worst $id] 1] < $total} {
            dict set worst $id [list $cumulative $total $layer]
          }
        }
      }
    }
    if {$read == 0} {
      error "macro_antenna: the checker's report on $net_name has no cumulative ratio"
    }
  }
  file delete $scratch
  set over [dict create]
  set out [open $report w]
  puts $out "# Macro inputs: worst unprotected cumulative ratio outside, plus the macro's own (limit $limit)"
  puts $out "# net pin layer external total"
  set most 0
  dict for {id figures} $worst {
    lassign $figures external total layer
    set most [expr {max($most, $total)}]
    if {$total > $limit} {
      puts $out [format "%s %s %.2f %.2f over" $id $layer $external $total]
      dict set over $id [list $external $total]
    }
  }
  puts $out [format "# %d nets checked, %d macro inputs over the limit, worst total %.2f" \
    [dict size $nets] [dict size $over] $most]
  close $out
  puts [format "macro_antenna: %d nets checked, %d macro inputs over %s, worst total %.2f" \
    [dict size $nets] [dict size $over] $limit $most]
  return $over
}
