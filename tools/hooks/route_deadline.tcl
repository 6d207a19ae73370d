# The router's own deadline for the slice's detailed route
# Detailed routing of the slice does not converge yet (runs/slice-route-6),
# so it is cut off after ROUTE_MINUTES and the database is kept as it stands.
if { [info exists ::env(ROUTE_MINUTES)] } {
  set_deadline [expr { [clock seconds] + 60 * $::env(ROUTE_MINUTES) }]
}
