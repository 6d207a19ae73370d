# The router's settings for the slice, kept with the tools (PNR_SLICE_SETTINGS
# names the file). Some of them hold only for the session, so each step that
# repairs sources this file.
if { ![info exists ::env(PNR_SLICE_SETTINGS)] } {
  error "router_settings: PNR_SLICE_SETTINGS is not set"
}
source $::env(PNR_SLICE_SETTINGS)
