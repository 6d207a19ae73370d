# Scan chains of the slice, stitched by location
source $::env(SCAN_SCRIPT)

# Run a quick placement here, because the flow skips this step when the pins
# are fixed and the stitching needs the flops' places.
global_placement -density $::env(PLACE_DENSITY)

# The stage registers and bank multiplexers are moved before the chains are
# stitched, as they will be after the full placement, so that no chain link
# runs back to where the quick placement had put them.
source $::env(POST_GLOBAL_PLACE_TCL)

# Order flops in bands of the given height, starting from the band at y
# start and walking away from it, turning at the end of each band.
proc slice_walk { flops start band } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set walk {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { int(abs($y - $start * $dbu) / ($band * $dbu)) }]
    lappend walk [list $inst $row [expr { $row % 2 ? -$x : $x }]]
  }
  set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]
  return [lmap flop $walk { lindex $flop 0 }]
}

# Sort flops by x or y and cut them into parts of equal count.
proc slice_split { flops axis parts } {
  set index [expr { $axis eq "x" ? 1 : 2 }]
  set sorted {}
  foreach inst $flops {
    lappend sorted [list $inst {*}[$inst getLocation]]
  }
  set sorted [lmap flop [lsort -integer -index $index $sorted] { lindex $flop 0 }]
  set count [llength $sorted]
  set result {}
  for { set part 0 } { $part < $parts } { incr part } {
    lappend result [lrange $sorted [expr { $part * $count / $parts }] [expr { ($part + 1) * $count / $parts - 1 }]]
  }
  return $result
}

# Chain the walk from a net to a scan output port, through a buffer of its
# own at the last flop. A flop that matches last_exclude never ends a chain.
proc slice_chain { walk from out_port last_exclude } {
  set block [ord::get_db_block]
  for { set end [expr { [llength $walk] - 1 }] } { $end >= 0 } { incr end -1 } {
    if { ![scan_matches [[lindex $walk $end] getName] $last_exclude] } {
      break
    }
  }
  if { $end < 0 } {
    utl::error FLW 940 "the chain to $out_port has no flop that may end it"
  }
  set walk [concat [lreplace $walk $end $end] [list [lindex $walk $end]]]

  foreach inst $walk {
    [$inst findITerm SI] connect $from
    set from [[$inst findITerm QN] getNet]
  }

  set out [[$block findBTerm $out_port] getNet]
  foreach iterm [$out getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      scan_remove_if_unused $driver
    }
  }
  set tail [lindex $walk end]
  regexp {(\d+)} $out_port -> index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
  puts "Scan chain to $out_port: [llength $walk] flops, [[lindex $walk 0] getName] to [$tail getName]"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set band 5.4
set last_exclude {*first_stage*}

# flops by clock
foreach clock {clk_core clk_fabric} {
  set flops($clock) {}
  foreach cell [get_cells [all_registers -clock $clock -edge_triggered]] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops($clock) $inst
    }
  }
}

set stitched [expr { [llength $flops(clk_core)] + [llength $flops(clk_fabric)] }]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { $stitched != $scan_flops } {
  utl::error FLW 941 "$scan_flops scan flops, of which only $stitched are on clk_core or clk_fabric"
}

# Core chain 2t + c continues chain c of tile t. The core flops are cut into
# four columns, each column into the half toward the bottom tile t and the
# half toward the top tile t + 4, and each half into a west part for chain 0
# and an east part for chain 1. Each part is walked from its tile's edge.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "bfc_tile" && [regexp {(\d+)\D*$} [$inst getName] -> lane] } {
    set tile($lane) $inst
  }
}
set column 0
foreach part [slice_split $flops(clk_core) x 4] {
  lassign [slice_split $part y 2] south north
  foreach half [list $south $north] t [list $column [expr { $column + 4 }]] \
    start [list $core_ly $core_uy] {
    set c 0
    foreach group [slice_split $half x 2] {
      set iterm [$tile($t) findITerm "scan_out\[$c\]"]
      set from [$iterm getNet]
      if { $from eq "NULL" } {
        set from [odb::dbNet_create $block "u_tile_${t}_scan_out_$c"]
        $iterm connect $from
      }
      slice_chain [slice_walk $group $start $band] $from "scan_out\[[expr { 2 * $t + $c }]\]" $last_exclude
      incr c
    }
  }
  incr column
}

# fabric chains 16 and 17, from their own scan inputs
set chain 16
foreach group [slice_split $flops(clk_fabric) x 2] {
  set from [[$block findBTerm "scan_in\[$chain\]"] getNet]
  slice_chain [slice_walk $group $core_uy $band] $from "scan_out\[$chain\]" $last_exclude
  incr chain
}
