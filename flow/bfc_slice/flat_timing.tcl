# Flat timing of the routed slice with every tile copy's own netlist and
# parasitics, at one corner a session

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design bfc_slice

# The slice's wires, then each tile copy's under its instance
read_spef $::env(SLICE_SPEF)
set tiles [lsort [lmap cell [get_cells -filter "ref_name == bfc_tile" *] { get_full_name $cell }]]
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# the sign-off's func mode, with the clocks as built
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "corner $::env(CORNER), [llength $tiles] tiles"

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
report_checks -path_delay min_max -to [get_pins -of_objects $sensor -filter "direction == input"] -format end \
  -digits 1 -group_path_count 5
report_checks -path_delay min_max -from $sensor -format end -digits 1 -group_path_count 5

puts "\n== worst paths"
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
