# Timing repair on a routed level, on its extracted wires
# The repair may add, resize and move cells. Only the nets that it touches
# lose their wires, and the router rebuilds them around the rest.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed wires, read for each corner. They are read again
# after the constraints, because a load that an SDC sets after them is not
# timed until they are.
proc eco_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}

proc eco_read_parasitics { } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

eco_extract
eco_read_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
eco_read_parasitics

puts "before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# state of every cell and net, to find what the repair changed
proc eco_cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_snapshot { } {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return [list $cells $nets]
}

# repair, with the unchanged cells held in place while the new ones are legalized
remove_fillers
lassign [eco_snapshot] cells_before nets_before

# Port buffers
# The sign-off wants a buffer between every input and the logic behind it,
# and an earlier repair can leave an input driving a register directly.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] \
      -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
puts "ECO: $port_buffers inputs got a port buffer"

# Later clocks for input-port registers
# A register behind an input port, whose data path is a gate or two and whose
# clock comes before the tree's mean, can miss setup on the port's budget
# alone, which no resizing mends. Where the paths that it starts have room, its
# clock pin gets a buffer of its own, which clocks it about 15 ps later.
set skewed 0
# Slacks here are in the libraries' unit, ps, as is the margin.
set margin $::env(SETUP_SLACK_MARGIN)
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $margin] {
  set endpoint [get_property $path endpoint]
  set cell [get_cells -of_objects $endpoint]
  set inst [sta::sta_to_db_inst $cell]
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
  if { [llength $clock_pins] != 1 } {
    continue
  }
  set onward [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
    -path_delay max -group_path_count 1]
  if { [llength $onward] && [get_property [lindex $onward 0] slack] < 30 } {
    continue
  }
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pins \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name skew_buffer -net_name skew_net
  incr skewed
}
puts "ECO: $skewed input-port registers clocked later"
global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] eq [eco_cell_state $inst]
    && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires.
lassign [eco_snapshot] cells_after nets_after
set touched {}
dict for {name state} $cells_after {
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state } {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    dict set touched $name [$block findNet $name]
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr { [dict size $cells_after] - [dict size $cells_before] }] cells more,\
  [dict size $touched] nets routed again"
global_route -end_incremental

# route, antennas, fill
set route_args [list -output_drc $::env(ECO_DRC) -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [check_antennas] > 0 } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)

puts "after the repair"
eco_extract
eco_read_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
