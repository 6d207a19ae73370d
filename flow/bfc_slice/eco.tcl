# ECO on the routed slice
# The last repairs run on the routed slice's extracted wires: the tiles'
# clock pins balanced against the slice's registers, then hold at the key
# inputs at the fast corner, slews on long nets, and the last setup misses.
# The common ECO (flow/common/eco.tcl) repairs after an incremental global
# route, whose estimates of the slice's long nets differ from their
# extraction by up to 100 ps: on slice-route-18 it found 1,077 hold misses
# down to -105 ps where the extraction had 3 at -4.3 ps, and added 11,265
# hold buffers, which cost setup (runs/slice-route-18). Here the router's
# routed repair (PNR_ROUTED_REPAIR) takes each round on extracted wires,
# routes and extracts again, and undoes a round that made things worse.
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
source [file join [file dirname [file normalize [info script]]] router_settings.tcl]

proc eco_extract { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

proc eco_report { title } {
  puts $title
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

define_process_corner -ext_model_index 0 X
eco_extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
eco_extract
eco_report "before the repair"

# The repair takes the fillers out and puts them back.
remove_fillers

# Tile clock pins
# A tile's registers at its ports sit behind its clock pin by the tile's own
# insertion delay, whose mean the tile's clock report gives
# (TILE_CLOCK_REPORT, the boundary registers: 256.0 ps in tile-route-15). The
# tree builder left the tiles' pins 281 to 301 ps into the slice's tree, so
# that the registers inside tile 2 stood 40.8 ps before the mean of all
# boundary registers of slice-route-18 (target 30). Each pin is brought to
# the mean arrival at the slice's own registers less that insertion, by the
# one buffer of TILE_CLOCK_CELLS whose delay as placed beside the pin (the
# figure after each cell, measured on slice-route-18) is nearest what the pin
# lacks, or by none.
set edge_arrivals {}
set report [open $::env(TILE_CLOCK_REPORT)]
foreach line [split [read $report] "\n"] {
  if { [regexp {^register clk_core \S+ ([-0-9.]+) \S+$} $line -> arrival] } {
    lappend edge_arrivals $arrival
  }
}
close $report
if { [llength $edge_arrivals] == 0 } {
  error "eco: no boundary register of clk_core in $::env(TILE_CLOCK_REPORT)"
}
set tile_insertion [expr { [tcl::mathop::+ {*}$edge_arrivals] / [llength $edge_arrivals] }]
puts [format "Tile clock pins: the tile's %d boundary registers sit %.1f ps behind its pin" \
  [llength $edge_arrivals] $tile_insertion]
set clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "bfc_tile" } {
    lappend clock_pins [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/clk_core"]]
  }
}
# Arrivals at the slow corner, midway between the early and the late figure
# of the rising edge, as the clock report takes them.
proc rise_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    error "eco: no arrival of clk_core at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2 }]
}
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk_core] {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "bfc_tile" } {
    continue
  }
  lappend arrivals [rise_arrival $pin]
}
set target [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $tile_insertion }]
puts [format "Tile clock pins: %d slice registers at %.1f ps on average, pin target %.1f ps" \
  [llength $arrivals] [expr { $target + $tile_insertion }] $target]
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental

# Port buffers
# The sign-off wants a buffer or pad between every input and the logic
# behind it. The repair after the clock tree can rebuild logic onto an
# input's net: in slice-route-19 an AND3 hung straight on key_valid[7]
# (signoff's electrical check, slice-sed-19). Each input whose net reaches a
# gate other than a buffer or inverter gets a buffer of its own beside its
# pin, which then drives all that the pin drove.
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$master isSequential] && [$master getType] eq "CORE" && ![regexp {^(BUF|INV)} [$master getName]] } {
      set logic 1
    }
  }
  if { $logic } {
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] \
      -buffer_name port_buffer -net_name port_net
    puts "Port buffers: [$bterm getName] drove logic and gets a buffer"
    incr port_buffers
  }
}
puts "Port buffers: $port_buffers inputs"
set delayed {}
foreach pin $clock_pins {
  set arrival [rise_arrival $pin]
  set need [expr { $target - $arrival }]
  # the buffer whose delay, as placed beside the pin, is nearest the need;
  # none where the need is nearer 0
  set cell {}
  set best $need
  foreach {name delay} $::env(TILE_CLOCK_CELLS) {
    if { abs($need - $delay) < abs($best) } {
      set best [expr { $need - $delay }]
      set cell $name
    }
  }
  puts [format "Tile clock pins: %s at %.1f ps, %.1f ps early, %s" [get_full_name $pin] $arrival $need \
    [expr { $cell eq {} ? "no buffer" : $cell }]]
  if { $cell eq {} } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  # toward the spine: up from the bottom row's pins, down from the top row's
  set toward [expr { $y < ([[$block getDieArea] yMax] / 2) ? 1.0 : -1.0 }]
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + $toward * 2.0 }]] \
    -buffer_name tile_clock_delay -net_name tile_clock_delay_net
  lappend delayed $iterm
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach iterm $delayed {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    dict set touched [$net getName] $net
    set driver {}
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq {} || ![string match tile_clock_delay* [$driver getName]] } {
      break
    }
    set net {}
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
    if { $net eq {} } {
      break
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match port_buffer* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
eco_extract
eco_report "after the tile clock pins"
foreach pin $clock_pins {
  puts [format "Tile clock pins: %s now at %.1f ps" [get_full_name $pin] [rise_arrival $pin]]
}
# the router's repair on extracted wires, round by round (PNR_ROUTED_REPAIR)
source $::env(PNR_ROUTED_REPAIR)
routed_repair $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $::env(RCX_RULES) $::env(ECO_DRC)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)

eco_extract
eco_report "after the repair"
