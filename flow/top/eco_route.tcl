# Detailed route after the top's second ECO
# The common route stage, with the short nets between the readout port buffers and the tile pins
# (flow/top/port_buffers.tcl) freed first, so that antenna repair may put a diode on them. In run Q the
# route after the second ECO found 98 antenna violations and stopped on one of these nets:
#   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net port_net_readout_out_63
# The routes after the first ECO and before it had left them clean, and they keep the nets kept.
rename detailed_route common_detailed_route
proc detailed_route {args} {
  if {![info exists ::eco_route_freed]} {
    set ::eco_route_freed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[string match port_net_readout_* [$net getName]] && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr ::eco_route_freed
      }
    }
    puts "route: $::eco_route_freed readout port buffer nets freed for antenna repair"
  }
  common_detailed_route {*}$args
}
source flow/common/detail_route.tcl
