# Crowded bins after the global route's repairs
# The repairs put their slew and hold buffers next to the spine's registers
# under a tile's pin field, up to 60% of a 20 um bin in cell area, and the
# detailed router then left over a thousand markers there (slice-route-23).
# Every cell of a bin above SPREAD_BIN_SHARE gets padding, and the detailed
# placement moves them out into the emptier bins around, and the global route
# follows the moved cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr { round($::env(SPREAD_BIN_UM) * $dbu) }]
set share $::env(SPREAD_BIN_SHARE)

proc crowded_bins { block bin share } {
  set area [dict create]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr { [$box xMin] / $bin }] [expr { [$box yMin] / $bin }]]
    dict incr area $key [expr { [$master getWidth] * [$master getHeight] }]
    dict lappend cells $key $inst
  }
  set crowded [dict create]
  dict for {key total} $area {
    if { $total > $share * $bin * $bin } {
      dict set crowded $key [dict get $cells $key]
    }
  }
  return [list $crowded $area]
}

lassign [crowded_bins $block $bin $share] crowded area
set padded {}
dict for {key insts} $crowded {
  puts [format "crowded bin at (%.0f, %.0f) um: %.1f%% of its area, %d cells" \
    [expr { [lindex $key 0] * $bin / double($dbu) }] [expr { [lindex $key 1] * $bin / double($dbu) }] \
    [expr { 100.0 * [dict get $area $key] / ($bin * $bin) }] [llength $insts]]
  lappend padded {*}$insts
}
puts "[dict size $crowded] crowded bins, [llength $padded] cells padded"

if { [llength $padded] > 0 } {
  set_placement_padding -instances $padded -left $::env(SPREAD_PADDING) -right $::env(SPREAD_PADDING)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_spread.rpt
  set_placement_padding -instances $padded -left 0 -right 0

  lassign [crowded_bins $block $bin $share] crowded area
  set worst 0.0
  dict for {key total} $area {
    set worst [expr { max($worst, $total / double($bin * $bin)) }]
  }
  puts [format "after spreading: %d bins above %.0f%%, the fullest at %.1f%%" \
    [dict size $crowded] [expr { 100.0 * $share }] [expr { 100.0 * $worst }]]
}
