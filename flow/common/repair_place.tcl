# Setup repair before legalization
# Long wires between the tiles and the middle of the spine, and the tile's
# wide selects, get buffers for slew alone in the design repair, so placed
# slack says little about the layout without this step.
if { [info exists ::env(PNR_SETTINGS)] } {
  source $::env(PNR_SETTINGS)
}
estimate_parasitics -placement
repair_timing -setup
