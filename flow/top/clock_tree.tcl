# Top clock tree and timing repair
source flow/common/open.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would put them on one macro tree with the tiles, balanced to the tiles' insertion
# delay rather than to their own read registers. They join the register tree once it is built.
set clock_net [$block findNet $::env(CLOCK_PORT)]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [string match RM_* [$master getName]]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "clock_tree: [llength $sram_pins] SRAM clock pins held off the tree"

# Build the tree
# Leaf clusters stop two sinks short of the kit's fanout limit of 8, so that a leaf can take one SRAM's
# clock pins. The tiles are macro sinks, balanced by the insertion delay of their timing view.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -repair_clock_nets

# Hang each SRAM on the nearest leaf of the register tree
# A leaf qualifies only if buffers alone lead back to the clock port, because a leaf behind a clock
# gate would stop the SRAM whenever the gate is closed.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr flops
      }
    }
  }
  if {$driver ne "" && $flops > 0 && $flops == $loads && [[clock_root $net] getName] eq $::env(CLOCK_PORT)} {
    lappend leaves [list $net $loads]
  }
}
set limit [expr {$::env(CTS_CLUSTER_SIZE) + 2}]
set sram_groups [dict create]
foreach iterm $sram_pins {
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
dict for {name pins} $sram_groups {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net loads
    if {$loads + [llength $pins] > $limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found leaf_x leaf_y
      }
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock_tree: no leaf with room for $name"
  }
  foreach iterm $pins {
    $iterm connect $best
  }
  set index [lsearch -index 0 $leaves $best]
  lset leaves $index 1 [expr {[lindex $leaves $index 1] + [llength $pins]}]
  puts [format "clock_tree: %s on %s, %.1f um from its driver" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Legalize the tree buffers
detailed_placement

# Balance the gated branches and the tiles against the register tree (flow/top/clock_balance.tcl)
source flow/top/clock_balance.tcl
set ::clock_tree_built 1
read_constraints
balance_clock $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_BALANCE_TOLERANCE)

# Read the constraints again against the tree
# The port budgets count from the mean register arrival, which exists only now.
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Keep the weakest buffer out of repair
# Setup repair after the tree strung up to 62 sg13g2_buf_1 in series along one 1.5 mm net (outer_valid[0]
# to writer 4, -2.10 ns at the slow corner), one every 25 um.
set_dont_use sg13g2_buf_1

# Repair slew, capacitance and fanout
repair_design

# Repair setup
# Buffer removal stays off in every setup repair of the top, so that the feedthrough buffers at the
# column gaps (flow/top/feedthroughs.tcl) stay where placement fixed them.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 50 -skip_buffer_removal

# Remove chains of rebuffer cells and repair again
# Setup repair can string single-fanout rebuffer cells in series on a path that it then fails on,
# up to a nanosecond of delay at this die size. Chains of three or more are taken out.
proc next_rebuffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        return [lindex $loads 0]
      }
    }
  }
  return ""
}
set followers [dict create]
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    set next [next_rebuffer $inst]
    if {$next ne ""} {
      dict set followers [$next getName] 1
    }
  }
}
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || [dict exists $followers [$inst getName]]} {
    continue
  }
  set chain [list [$inst getName]]
  set next [next_rebuffer $inst]
  while {$next ne ""} {
    lappend chain [$next getName]
    set next [next_rebuffer $next]
  }
  if {[llength $chain] >= 3} {
    lappend chained {*}$chain
  }
}
puts "clock_tree: [llength $chained] rebuffer cells in chains of three or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 50 -skip_buffer_removal
}
set count 0
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]] && [next_rebuffer $inst] ne ""} {
    incr count
  }
}
puts "clock_tree: $count rebuffer cells drive another rebuffer cell alone after repair"

# Repair hold
repair_hold

# Legalize
detailed_placement
# Mirroring in an order taken from names (flow/top/mirroring.tcl)
source flow/top/mirroring.tcl
ordered_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
write_db $::env(STAGE_OUTPUT)
