# Routing keep-out around the sensor, made after the power grid, which would
# otherwise stop at these obstructions and leave the sensor's pins unfed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "thermal_sensor" } {
    set sensor $inst
  }
}
set bbox [$sensor getBBox]
set sensor_lx [expr { [$bbox xMin] / double($dbu) }]
set sensor_ly [expr { [$bbox yMin] / double($dbu) }]
set sensor_ux [expr { [$bbox xMax] / double($dbu) }]
set sensor_uy [expr { [$bbox yMax] / double($dbu) }]
set halo $::env(SENSOR_HALO)
set box_lx [expr { $sensor_lx - $halo }]
set box_ly [expr { $sensor_ly - $halo }]
set box_ux [expr { $sensor_ux + $halo }]
set box_uy [expr { $sensor_uy + $halo }]

# M4 stays open in the strip of halo in front of the pins, from half a micron
# below the first pin to half a micron above the last. Over the sensor its own
# obstruction closes M4, so the strip is a dead end that only a net to a
# sensor pin enters.
set pin_ly 1e9
set pin_uy -1e9
foreach mterm [[$sensor getMaster] getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set shape [$mterm getBBox]
  set pin_ly [expr { min($pin_ly, [$shape yMin] / double($dbu)) }]
  set pin_uy [expr { max($pin_uy, [$shape yMax] / double($dbu)) }]
}
set strip_ly [expr { $sensor_ly + $pin_ly - 0.5 }]
set strip_uy [expr { $sensor_ly + $pin_uy + 0.5 }]

foreach layer {M1 M2 M3 M5 M6} {
  create_obstruction -region [list $box_lx $box_ly $box_ux $box_uy] -layer $layer
}
create_obstruction -region [list $box_lx $box_ly $box_ux $strip_ly] -layer M4
create_obstruction -region [list $box_lx $strip_uy $box_ux $box_uy] -layer M4
create_obstruction -region [list $sensor_ux $strip_ly $box_ux $strip_uy] -layer M4

puts [format "Sensor keep-out (%.3f %.3f) (%.3f %.3f) on M1 to M6, M4 open in front of the pins from y %.3f to %.3f" \
  $box_lx $box_ly $box_ux $box_uy $strip_ly $strip_uy]

# VSS bridges over the sensor on M8
# The sensor's grid cuts the core grid out of the keep-out on M7 to M9, and
# its VSS straps on M7 reached the core grid only where the grid tool lengthened one
# of them to the next M8 strap: the sign-off's drop analysis then read
# 32.8 mV on VSS at the sensor, 4.7% against 2% (runs/slice-route-14). Each
# core VSS strap on M8 that the cut interrupts over the sensor's VSS straps
# is joined again across the keep-out, with a via onto each of those straps,
# where the bridge keeps a micron from every other M8 shape.
proc sbox_um { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
set vss [$block findNet VSS]
set sensor_straps {}
set core_m8 {}
set via78 ""
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] } {
      if { $via78 eq "" && [$box getBlockVia] ne "NULL" } {
        set via [$box getBlockVia]
        if { [[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8" } {
          lassign [sbox_um $box] vlx vly vux vuy
          if { $vlx >= $sensor_lx && $vux <= $sensor_ux && $vly >= $sensor_ly && $vuy <= $sensor_uy } {
            set via78 $via
          }
        }
      }
      continue
    }
    lassign [sbox_um $box] lx ly ux uy
    set layer [[$box getTechLayer] getName]
    if { $layer eq "M7" && $lx >= $sensor_lx && $ux <= $sensor_ux } {
      lappend sensor_straps [list $lx $ly $ux $uy]
    } elseif { $layer eq "M8" && ($ux - $lx) > 2 * ($box_ux - $box_lx) } {
      lappend core_m8 [list $lx $ly $ux $uy]
    }
  }
}
if { $via78 eq "" || [llength $sensor_straps] == 0 } {
  error "keepout: no VSS strap or M7 to M8 via of the sensor's grid found"
}
# every M8 shape of every net, to keep the bridges clear of them
set m8_shapes {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" } {
        lappend m8_shapes [sbox_um $box]
      }
    }
  }
}
set bridge_wire [odb::dbSWire_create $vss ROUTED]
set m8 [[ord::get_db_tech] findLayer M8]
set bridges 0
set vias 0
foreach west $core_m8 {
  lassign $west wlx wly wux wuy
  if { $wux > $box_lx || $wux < $box_lx - 10 } {
    continue
  }
  # the piece that resumes east of the keep-out on the same row
  set east_x ""
  foreach east $core_m8 {
    lassign $east elx ely eux euy
    if { abs($ely - $wly) < 0.001 && $elx >= $box_ux && $elx < $box_ux + 10 } {
      set east_x $elx
    }
  }
  if { $east_x eq "" } {
    continue
  }
  # crossings with the sensor's VSS straps, which must cover the bridge's width
  set crossings {}
  foreach strap $sensor_straps {
    lassign $strap slx sly sux suy
    if { $sly <= $wly && $suy >= $wuy } {
      lappend crossings [expr { ($slx + $sux) / 2 }]
    }
  }
  if { [llength $crossings] == 0 } {
    continue
  }
  set clear 1
  foreach shape $m8_shapes {
    lassign $shape mlx mly mux muy
    if { $mux > $wux && $mlx < $east_x && $muy > $wly - 1.0 && $mly < $wuy + 1.0 } {
      set clear 0
    }
  }
  if { !$clear } {
    continue
  }
  odb::dbSBox_create $bridge_wire $m8 [expr { round($wux * $dbu) }] [expr { round($wly * $dbu) }] \
    [expr { round($east_x * $dbu) }] [expr { round($wuy * $dbu) }] STRIPE
  incr bridges
  foreach x $crossings {
    odb::dbSBox_create $bridge_wire $via78 [expr { round($x * $dbu) }] \
      [expr { round(($wly + $wuy) / 2 * $dbu) }] STRIPE
    incr vias
  }
}
puts "Sensor VSS bridges: $bridges on M8, with $vias vias onto the sensor's VSS straps"
if { $bridges == 0 } {
  error "keepout: no VSS bridge over the sensor could be made"
}
