# Flat timing of the routed slice with every tile copy's own netlist and
# parasitics, at one corner and in one mode a session

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design bfc_slice

# The slice's wires, then each tile copy's under its instance
set tiles [lsort [lmap cell [get_cells -filter "ref_name == bfc_tile" *] { get_full_name $cell }]]
proc read_parasitics { tiles } {
  read_spef $::env(SLICE_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}
read_parasitics $tiles

# The clocks are timed as built. The parasitics are read again after the
# constraints, because a load that an SDC sets after them is not timed until
# they are.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics $tiles
puts "corner $::env(CORNER), mode $::env(FLAT_MODE), [llength $tiles] tiles"

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# worst paths into and out of the tiles
foreach tile $tiles {
  puts "\n== $tile, into the tile"
  report_checks -path_delay min_max -through [get_pins $tile/* -filter "direction == input"] -format end \
    -digits 1 -group_path_count 3
  puts "\n== $tile, out of the tile"
  report_checks -path_delay min_max -through [get_pins $tile/* -filter "direction == output"] -format end \
    -digits 1 -group_path_count 3
}

# the sensor's pins against its timing model
puts "\n== sensor pins"
set sensor [get_cells -filter "ref_name == thermal_sensor" *]
set sensor_inputs [get_pins -of_objects $sensor -filter "direction == input"]
report_checks -path_delay min_max -to $sensor_inputs -format end -digits 1 -group_path_count 5
report_checks -path_delay min_max -from $sensor -format end -digits 1 -group_path_count 5

puts "\n== worst paths"
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

# verdict
# The sensor's checks must be among the timed ends, or its Liberty model was
# not linked and the slacks below leave it out.
puts "\n== verdict"
set problems {}
foreach delay {max min} role {setup hold} {
  set checks [llength [find_timing_paths -path_delay $delay -to $sensor_inputs -group_path_count 100]]
  set launches [llength [find_timing_paths -path_delay $delay -from $sensor -group_path_count 100]]
  puts "sensor: $checks $role checks at its inputs, $launches $role paths from its outputs"
  if { $checks == 0 || $launches == 0 } {
    lappend problems "no sensor $role paths"
  }
}

set limit [expr { [info exists ::env(FLAT_SLACK_MIN)] ? $::env(FLAT_SLACK_MIN) : 0 }]
set figures {}
foreach delay {max min} role {setup hold} {
  set slack [sta::worst_slack -$delay]
  if { ![string is double -strict $slack] || [regexp -nocase {inf|nan} $slack] } {
    lappend figures "$role $slack"
    lappend problems "$role slack unread"
  } elseif { abs($slack) >= 1e29 } {
    lappend figures "$role unconstrained"
    lappend problems "$role unconstrained"
  } else {
    lappend figures [format "%s %+.1f ps" $role $slack]
    if { $slack < $limit } {
      lappend problems "$role below $limit ps"
    }
  }
}

set verdict [expr { [llength $problems] == 0 ? "pass" : "FAIL ([join $problems {, }])" }]
puts "flat timing $::env(CORNER) $::env(FLAT_MODE): [join $figures {, }]: $verdict"
if { [llength $problems] > 0 } {
  exit 1
}
