# Threshold recovery after detailed routing
# The repairs take SLVT cells wherever they gain time, and the routed slice
# then held up to 28% of its cells in SLVT, against the specification's 25%
# (runs/slice-route-17). Here the SLVT cells with the most setup slack, at
# least VT_RECOVER_SLACK ps on every output, become their LVT twins, until
# SLVT holds VT_RECOVER_SHARE percent of the standard cells (fill, decap and
# taps left out). A twin has the same footprint and pins, so the routing
# stays as it is. Timing is read on the routed wires.
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set min_slack $::env(VT_RECOVER_SLACK)
set share $::env(VT_RECOVER_SHARE)

set candidates {}
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  incr total
  if { ![string match "*_ASAP7_75t_SL" $name] } {
    continue
  }
  incr slvt
  set worst ""
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if { $pin eq "" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack eq "" || $slack eq "INF" } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst ne "" && $worst >= $min_slack } {
    lappend candidates [list $worst $inst]
  }
}
set target [expr { int($total * $share / 100.0) }]
set needed [expr { $slvt - $target }]
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if { $swapped >= $needed } {
    break
  }
  set inst [lindex $candidate 1]
  set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]
  set lib_cell [get_lib_cells -quiet */$twin]
  if { $lib_cell eq "" } {
    continue
  }
  replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $lib_cell
  incr swapped
}
puts [format "Threshold recovery: %d of %d standard cells were SLVT; %d with at least %.0f ps of slack became LVT, leaving %.1f%%" \
  $slvt $total $swapped $min_slack [expr { 100.0 * ($slvt - $swapped) / $total }]]
if { $swapped < $needed } {
  puts "Threshold recovery: [expr { $needed - $swapped }] more cells would be needed for $share%"
}
report_worst_slack -max -digits 1
report_tns -digits 1
