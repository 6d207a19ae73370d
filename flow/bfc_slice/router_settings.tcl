# The router's settings for the slice, kept with the tools: the common ones
# (PNR_SETTINGS) and the slice's own (PNR_SLICE_SETTINGS). Some of them hold
# only for the session, so each step that repairs sources this file; the
# floorplan sources it too, so that those kept in the database hold from the
# first placement on.
foreach name {PNR_SETTINGS PNR_SLICE_SETTINGS} {
  if { ![info exists ::env($name)] } {
    error "router_settings: $name is not set"
  }
  source $::env($name)
}
