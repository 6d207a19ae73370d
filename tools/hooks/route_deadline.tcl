# The router's own deadline for the slice's detailed route
# The route closes in about five minutes (slice-route-26). The deadline
# bounds one that stops converging. set_deadline ends it after ROUTE_MINUTES,
# and the run then exits with code 5, which fails the stage.
if { [info exists ::env(ROUTE_MINUTES)] } {
  set_deadline [expr { [clock seconds] + 60 * $::env(ROUTE_MINUTES) }]
}
