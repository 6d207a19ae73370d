# Timing repair after the clock tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only find once the tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(TILE_REPAIR_SDC)

# The clock's root buffer draws the largest current of any cell. The tree
# builder put it at the centre of its loads, at the end of a row beside an
# SRAM, where the supply rail reaches the straps from one side only, and the
# sign-off read 1.26% of static drop there against 1% (signoff-tile-3). It
# moves to the rows along the spine edge, under the supply strap on M5
# nearest to the clock pin, where the rails run the width of the tile.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_core] getNet]
set roots [lmap iterm [$clock_net getITerms] { $iterm getInst }]
if { [llength $roots] != 1 } {
  error "the clock port drives [llength $roots] cells, not one root buffer"
}
set root [lindex $roots 0]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set strap_x {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if { [$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX] } {
      set x [expr { ([$wire xMin] + [$wire xMax]) / 2 }]
      if { $strap_x eq {} || abs($x - $pin_x) < abs($strap_x - $pin_x) } {
        set strap_x $x
      }
    }
  }
}
if { $strap_x eq {} } {
  error "no supply strap on M5"
}
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set width [[$root getMaster] getWidth]
$root setLocation [expr { $strap_x - $width / 2 }] [expr { [$core yMax] - 4 * $row_height }]
$root setPlacementStatus PLACED
puts [format "clock root buffer [$root getName] moved to (%.2f, %.2f)" \
  [expr { ($strap_x - $width / 2) / double($dbu) }] [expr { ([$core yMax] - 4 * $row_height) / double($dbu) }]]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# slack after the repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
