# Setup repair before legalization
# Most slice paths are long wires between the tiles and the middle of the
# spine, which the design repairs buffer for slew alone, so placed slack says
# little about the layout without this step.
estimate_parasitics -placement
repair_timing -setup
