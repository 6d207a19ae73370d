# Stage registers between the spine and the tiles
# Global placement leaves a stage register beside the end of its path that
# has more pins, so one cycle of the stage gets nearly the whole distance. We
# move each of these registers, with the inverter on its output, to the middle
# of the box around its data source and its loads, and let the legalizer take
# it from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set stage_patterns {
  u_key_transport.g_lane*.transport_*
  u_result_crossbar.carried_*
  cfg_bus_*
  core_reset_n*
  key_reset_n*
  tile_reset_n*
}

proc is_repeater { inst } {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

proc iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc bterm_xy { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc db_insts { pattern } {
  return [lmap cell [get_cells $pattern] { sta::sta_to_db_inst $cell }]
}

# points that a net's loads stand at, seen through up to three levels of
# repeaters; scan inputs left out
proc load_points { net repeaters_name { depth 0 } } {
  upvar $repeaters_name repeaters
  set points {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if { $mterm in {SI SE} } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repeater $inst] && $depth < 3 } {
      lappend repeaters $inst
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend points {*}[load_points [$out getNet] repeaters [expr { $depth + 1 }]]
        }
      }
    } else {
      lappend points [iterm_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [bterm_xy $bterm]
  }
  return $points
}

proc source_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [iterm_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [bterm_xy $bterm]
  }
  return {}
}

# point that drives a net, seen back through up to eight repeaters that drive
# nothing else, and those repeaters, the nearest first
proc source_chain { net } {
  set chain {}
  for { set depth 0 } { $depth <= 8 } { incr depth } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq {} } {
      return [list [source_point $net] $chain]
    }
    set inst [$driver getInst]
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]
    if { $depth == 8 || ![is_repeater $inst] || $loads != 1 } {
      return [list [iterm_xy $driver] $chain]
    }
    set input {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq {} || [$input getSigType] ne "SIGNAL" } {
      return [list [iterm_xy $driver] $chain]
    }
    lappend chain $inst
    set net $input
  }
}

# Bank multiplexers
# Global placement packs all eight banks' multiplexers into one block north
# of the sensor, where their 2,640 inputs and 2,640 outputs overflow every
# layer. Each bank's multiplexer, with its select register and its bank
# transport register, is moved towards its tile, as set out below.
proc fanin_cone { inst cone_name depth } {
  upvar $cone_name cone
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [[$iterm getNet] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SI SE} } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if { [$master isSequential] || [$master isBlock] || [dict exists $cone $source] } {
        continue
      }
      dict set cone $source 1
      if { $depth < 12 } {
        fanin_cone $source cone [expr { $depth + 1 }]
      }
    }
  }
}

proc centre { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) }] \
    [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) }]]
}

# Below M7 the sensor's keep-out closes the middle of the spine, and every
# wire from one half of the slice to the other squeezes past it. Each half's
# four multiplexers are fed by that half's copies of the broadcast registers.
# Drawn halfway from the keep-out's edge to their tiles, the four stood within
# 110 um of each other beside the keep-out, and the copies' 2,640 wires to
# them, with the requests crossing the middle, left the router 69,369
# markers there (runs/slice-route-7, slice-route-8). A multiplexer now stands 80% of the way
# from the centre of its half to its tile's bank pins, so that the copies'
# wires spread over the half, away from the keep-out.
set mux_fraction 0.8
# A lane's far copy stands halfway from the centre of the far half to the
# keep-out, which shortens the hop across the middle from the launch
# transport register, near the tile.
set far_copy_fraction 0.5
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "thermal_sensor" } {
    set sensor_box [$inst getBBox]
  }
}
set halo [expr { $::env(SENSOR_HALO) * $dbu }]
set keepout_lx [expr { [$sensor_box xMin] - $halo }]
set keepout_ux [expr { [$sensor_box xMax] + $halo }]
set keepout_ly [expr { [$sensor_box yMin] - $halo }]
set keepout_uy [expr { [$sensor_box yMax] + $halo }]
set owner {}
set bank_cells {}
for { set bank 0 } { $bank < 8 } { incr bank } {
  set cone {}
  set registers [db_insts u_request_crossbar.g_bank\[$bank\].*]
  set outputs {}
  foreach inst $registers {
    if { [[$inst getMaster] isSequential] } {
      fanin_cone $inst cone 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          load_points [$iterm getNet] outputs
        }
      }
    }
  }
  lappend registers {*}$outputs
  dict for {inst flag} $cone {
    dict lappend owner $inst $bank
  }
  dict set bank_cells $bank $registers
}
dict for {inst banks} $owner {
  if { [llength $banks] == 1 } {
    dict lappend bank_cells [lindex $banks 0] $inst
  }
}

set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "bfc_tile" && [regexp {(\d+)\D*$} [$inst getName] -> lane] } {
    dict set tiles $lane $inst
  }
}
set bank_pins {}
for { set bank 0 } { $bank < 8 } { incr bank } {
  set pins {}
  foreach iterm [[dict get $tiles $bank] getITerms] {
    if { [string match bank_req* [[$iterm getMTerm] getName]] } {
      lappend pins [iterm_xy $iterm]
    }
  }
  dict set bank_pins $bank [centre $pins]
}
set half_centre {}
foreach side {west east} {
  set points {}
  dict for {bank point} $bank_pins {
    if { ([lindex $point 0] < $keepout_lx) == ($side eq "west") } {
      lappend points $point
    }
  }
  dict set half_centre $side [centre $points]
}
for { set bank 0 } { $bank < 8 } { incr bank } {
  lassign [dict get $bank_pins $bank] pin_x pin_y
  lassign [dict get $half_centre [expr { $pin_x < $keepout_lx ? "west" : "east" }]] from_x from_y
  set cells [lsort -unique [dict get $bank_cells $bank]]
  lassign [centre [lmap inst $cells { $inst getLocation }]] cell_x cell_y
  set shift_x [expr { $from_x + ($pin_x - $from_x) * $mux_fraction - $cell_x }]
  set shift_y [expr { $from_y + ($pin_y - $from_y) * $mux_fraction - $cell_y }]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set x [expr { max([$core xMin], min($x + $shift_x, [$core xMax] - [[$inst getMaster] getWidth])) }]
    set y [expr { max([$core yMin], min($y + $shift_y, [$core yMax] - [[$inst getMaster] getHeight])) }]
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
  }
  puts [format "Bank %d multiplexer: %d cells moved by (%.0f, %.0f) um" $bank [llength $cells] \
    [expr { $shift_x / $dbu }] [expr { $shift_y / $dbu }]]
}

# The copies of the broadcast registers on each side are moved as groups, one
# a lane, so that the request crosses the middle once, on its way to the far
# copy, and the copies' repeater trees do not cross it again. Groups keep the
# spread that global placement gave them, since a group drawn to a point
# would leave a block too dense to route.
proc translate_group { cells x y } {
  set core [[ord::get_db_block] getCoreArea]
  lassign [centre [lmap inst $cells { $inst getLocation }]] cell_x cell_y
  foreach inst $cells {
    lassign [$inst getLocation] old_x old_y
    set new_x [expr { max([$core xMin], min($old_x + $x - $cell_x, [$core xMax] - [[$inst getMaster] getWidth])) }]
    set new_y [expr { max([$core yMin], min($old_y + $y - $cell_y, [$core yMax] - [[$inst getMaster] getHeight])) }]
    $inst setLocation [expr { int($new_x) }] [expr { int($new_y) }]
    $inst setPlacementStatus PLACED
  }
}

# A lane's copy on its own side goes to the centre of the multiplexers that it
# feeds. Its copy on the far side goes part of the way from there towards the
# keep-out, since the launch transport register, which stays near its tile,
# feeds it across the middle.
dict for {lane tile_inst} $tiles {
  lassign [[$tile_inst getBBox] xMin] tile_x
  set own [expr { $tile_x < $keepout_lx ? "west" : "east" }]
  foreach side {west east} {
    set cells {}
    set points {}
    foreach inst [db_insts u_request_crossbar.g_lane\[$lane\].held_$side*] {
      set repeaters {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          lappend points {*}[load_points [$iterm getNet] repeaters]
        }
      }
      lappend cells $inst {*}$repeaters
    }
    lassign [centre $points] x y
    if { $side ne $own } {
      set edge [expr { $side eq "west" ? $keepout_lx : $keepout_ux }]
      set x [expr { $x + ($edge - $x) * $far_copy_fraction }]
      # The far copy also stands beside the keep-out on its tile's side, north
      # or south, so that the wires from the launch register pass the
      # keep-out straight instead of turning at its corners, where 261 of the
      # 327 markers of runs/slice-route-8 stood.
      set tile_y [expr { ([[$tile_inst getBBox] yMin] + [[$tile_inst getBBox] yMax]) / 2 }]
      if { $tile_y > ($keepout_ly + $keepout_uy) / 2 } {
        set y [expr { ($keepout_uy + [[$tile_inst getBBox] yMin]) / 2 }]
      } else {
        set y [expr { ($keepout_ly + [[$tile_inst getBBox] yMax]) / 2 }]
      }
    }
    translate_group [lsort -unique $cells] $x $y
  }
}

# A lane's launch transport register stands halfway from its tile to the
# broadcast copy on its own side. Only the way to the far copy crosses the
# middle.
set west_copies [centre [lmap inst [db_insts u_request_crossbar.g_lane*.held_west*] { $inst getLocation }]]
set east_copies [centre [lmap inst [db_insts u_request_crossbar.g_lane*.held_east*] { $inst getLocation }]]
dict for {lane tile_inst} $tiles {
  set pins {}
  foreach iterm [$tile_inst getITerms] {
    if { [string match req_data* [[$iterm getMTerm] getName]] } {
      lappend pins [iterm_xy $iterm]
    }
  }
  lassign [centre $pins] pin_x pin_y
  lassign [expr { $pin_x < $keepout_lx ? $west_copies : $east_copies }] copy_x copy_y
  set x [expr { ($pin_x + $copy_x) / 2 }]
  set y [expr { ($pin_y + $copy_y) / 2 }]
  set cells {}
  foreach inst [db_insts u_request_crossbar.g_lane\[$lane\].transport_*] {
    set repeaters {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        load_points [$iterm getNet] repeaters
      }
    }
    lappend cells $inst {*}$repeaters
  }
  translate_group [lsort -unique $cells] $x $y
}

# Edge registers
# Global placement drew each lane's key input registers 170 to 230 um in from
# the west edge, towards the transport register, and the result registers
# 300 um in from the east edge, so that the paths from the key inputs and to
# the result outputs, which the port budgets leave less than half a cycle,
# missed by up to 94 ps (runs/slice-route-9). Each input register now stands
# at the west edge beside its key pin, with the lane's valid, ready and credit
# registers and the input clock gate beside its key_valid pin, and each
# result register at the east edge beside its pin, each with the logic of its
# fan-in. A cell in the fan-in of several goes to the centre of their places.
set edge_inset [expr { 8 * $dbu }]
set west_x [expr { [$core xMin] + $edge_inset }]
set east_x [expr { [$core xMax] - $edge_inset }]
set ::aims {}
proc port_y { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "place_registers: no port $name"
  }
  return [lindex [bterm_xy $bterm] 1]
}
set ::roots {}
proc aim { inst x y } {
  dict lappend ::aims $inst [list $x $y]
  dict set ::roots $inst 1
  # the repeaters on its output
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set repeaters {}
      load_points [$iterm getNet] repeaters
      foreach repeater $repeaters {
        dict lappend ::aims $repeater [list $x $y]
        dict set ::roots $repeater 1
      }
    }
  }
  set cone {}
  fanin_cone $inst cone 0
  dict for {cell flag} $cone {
    dict lappend ::aims $cell [list $x $y]
  }
}

# A cell of a fan-in moves only if all that it drives moves too: the
# reset and the shared enables stay where they are.
proc drives_only { inst movable } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && ![dict exists $movable [$load getInst]] } {
        return 0
      }
    }
  }
  return 1
}
set key_bits 296
dict for {lane tile_inst} $tiles {
  foreach inst [db_insts u_key_transport.g_lane\[$lane\].input_data*] {
    if { ![regexp {input_data\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bit] } {
      error "place_registers: no bit in [$inst getName]"
    }
    aim $inst $west_x [port_y key_data\[[expr { $key_bits * $lane + $bit }]\]]
  }
  set y [port_y key_valid\[$lane\]]
  foreach pattern {input_valid* ready* outstanding* return_west* u_input_gate*} {
    foreach inst [db_insts u_key_transport.g_lane\[$lane\].$pattern] {
      aim $inst $west_x $y
    }
  }
}
foreach inst [db_insts u_result_crossbar.res_*] {
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  if { ![regexp {^u_result_crossbar\.(res_[a-z_]+\[\d+\])} [string map {\\ ""} [$inst getName]] -> port] } {
    error "place_registers: no port for [$inst getName]"
  }
  aim $inst $east_x [port_y $port]
  # the cells between the register and its pin
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} || [[$driver getMaster] isSequential] } {
      break
    }
    dict lappend ::aims $driver [list $east_x [port_y $port]]
    dict set ::roots $driver 1
    set input {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq {} } {
      break
    }
    set net $input
  }
}
# Issue records
# The allocator's issue records are delayed thirteen cycles on the way to the
# result registers, which now stand at the east edge. Each lane's record
# stages are spread evenly from the allocator's issue registers to its result
# pins, so that no cycle of the delay line carries the whole distance, each
# with the logic of its input (the reset gate) and the repeaters of its output.
set records 0
lassign [centre [lmap inst [db_insts u_allocator.issue_*] { $inst getLocation }]] issue_x issue_y
foreach inst [db_insts u_result_crossbar.record_*] {
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  if { ![regexp {record_([a-z]+)\[(\d+)\]\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> kind stage bit] } {
    error "place_registers: no stage in [$inst getName]"
  }
  set lane [expr { $kind eq "bank" ? $bit / 3 : $bit }]
  set fraction [expr { ($stage + 1) / 13.0 }]
  set x [expr { int($issue_x + ($east_x - $issue_x) * $fraction) }]
  set y [expr { int($issue_y + ([port_y res_valid\[$lane\]] - $issue_y) * $fraction) }]
  aim $inst $x $y
  incr records
}
puts "Issue records: $records registers"

set movable $::roots
set changed 1
while { $changed } {
  set changed 0
  dict for {inst points} $::aims {
    if { ![dict exists $movable $inst] && [drives_only $inst $movable] } {
      dict set movable $inst 1
      set changed 1
    }
  }
}
set moved 0
set kept 0
dict for {inst points} $::aims {
  if { ![dict exists $movable $inst] } {
    incr kept
    continue
  }
  lassign [centre $points] x y
  set x [expr { max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight])) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Edge registers: moved $moved cells, kept $kept shared cells of their fan-in"

set moves {}
foreach pattern $stage_patterns {
  foreach inst [db_insts $pattern] {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    set points {}
    set repeaters {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if { $name eq "D" } {
        lassign [source_chain $net] source chain
        if { $source ne {} } {
          lappend points $source
        }
      } elseif { [$iterm isOutputSignal] } {
        lappend points {*}[load_points $net repeaters]
      }
    }
    if { [llength $points] < 2 } {
      continue
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    set x [expr { max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth])) }]
    set y [expr { max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight])) }]
    lappend moves $inst $x $y
    foreach repeater $repeaters {
      lappend moves $repeater $x $y
    }
    # The repeaters on the way in are spread evenly from the source to the
    # register.
    set count [llength $chain]
    for { set k 0 } { $k < $count && $source ne {} } { incr k } {
      set fraction [expr { ($k + 1) / double($count + 1) }]
      lappend moves [lindex $chain $k] [expr { $x + ([lindex $source 0] - $x) * $fraction }] \
        [expr { $y + ([lindex $source 1] - $y) * $fraction }]
    }
  }
}

set moved 0
set distance 0.0
foreach {inst x y} $moves {
  lassign [$inst getLocation] old_x old_y
  set distance [expr { $distance + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "Stage registers: moved %d cells, %.0f um on average" $moved \
  [expr { $moved ? $distance / $moved : 0 }]]
