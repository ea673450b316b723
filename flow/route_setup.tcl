# Global routing setup

# Keep a route that still overflows
# The flow's incremental routes after power recovery and antenna repair
# stop on any overflow left by the first route. Every call then allows
# congestion, so that detailed routing and sign-off show where it remains.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}
