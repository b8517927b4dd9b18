# Detailed route after the top's second ECO
# The common route stage, with the short nets between the readout port buffers and the tile pins
# (flow/top/port_buffers.tcl) freed first, so that antenna repair may put a diode on them. In run Q the
# route after the second ECO found 98 antenna violations and stopped on one of these nets:
#   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net port_net_readout_out_63
# The route after the first ECO uses this script as well since the placement of commit c99971b, where its
# antenna repair stopped on port_net_readout_out_54 in the same way. With ROUTE_HOLD_READOUT=1 (that
# route) the freed nets are kept again before the database is written, so that the second ECO sees them
# as before; the route after the second ECO leaves them free, and the closing ECO frees them in any case.
rename detailed_route common_detailed_route
proc detailed_route {args} {
  if {![info exists ::eco_route_freed]} {
    set ::eco_route_freed {}
    foreach net [[ord::get_db_block] getNets] {
      if {[string match port_net_readout_* [$net getName]] && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::eco_route_freed $net
      }
    }
    puts "route: [llength $::eco_route_freed] readout port buffer nets freed for antenna repair"
  }
  common_detailed_route {*}$args
}
if {[info exists ::env(ROUTE_HOLD_READOUT)] && $::env(ROUTE_HOLD_READOUT)} {
  rename write_db route_write_db
  proc write_db {args} {
    if {[info exists ::eco_route_freed]} {
      foreach net $::eco_route_freed {
        $net setDoNotTouch 1
      }
      puts "route: [llength $::eco_route_freed] readout port buffer nets kept again"
    }
    route_write_db {*}$args
  }
}
source flow/common/detail_route.tcl
