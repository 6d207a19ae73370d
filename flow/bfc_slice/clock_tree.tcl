# The slice's clk_core tree as built, for scripts/check_clock_tree.py
#
# Walks the tree from the clock port through every buffer, inverter and clock
# gate to its sinks (registers and the tiles' clock pins), finding each by its
# connection, not by its name. It writes the outline, the tiles and the
# sensor's keep-out, every node of the tree with its place, its parent and its
# arrival, every sink with its parent, and for the worst setup paths between
# two clocked ends the last node that their launch and capture paths share.
# One corner is loaded, as the sign-off times each corner alone.
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
foreach sdc $::env(LAYOUT_SDC) {
  read_sdc $sdc
}
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

set clock_name $::env(CLOCK_NAME)
set paths $::env(CLOCK_PATHS)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

proc um { value } {
  return [format %.3f [expr { $value / $::dbu }]]
}

proc box_um { box } {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# early and late arrival of the rising edge at a pin, in ps
proc rise_arrivals { pin_name } {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
  set head "($::clock_name ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return [list $early $late]
}

puts "design [$block getName]"
puts "clock $clock_name"
puts "unit um ps"
puts "die [box_um [$block getDieArea]]"

# the tiles and the sensor's keep-out (the sensor and its halo)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "bfc_tile" } {
    puts "tile [$inst getName] [box_um [$inst getBBox]]"
  } elseif { [$master getName] eq "thermal_sensor" } {
    set halo $::env(SENSOR_HALO)
    set b [$inst getBBox]
    puts [format "keepout %.3f %.3f %.3f %.3f" [expr { [um [$b xMin]] - $halo }] [expr { [um [$b yMin]] - $halo }] \
            [expr { [um [$b xMax]] + $halo }] [expr { [um [$b yMax]] + $halo }]]
  }
}

# the port
set port_net [$block findNet $clock_name]
foreach bterm [$port_net getBTerms] {
  foreach bpin [$bterm getBPins] {
    set b [$bpin getBBox]
    puts "port $clock_name [um [expr { ([$b xMin] + [$b xMax]) / 2 }]] [um [expr { ([$b yMin] + [$b yMax]) / 2 }]]"
  }
}

# A cell on the clock net is a node of the tree if it passes the clock on (a
# buffer, an inverter or a clock gate); a flop's clock pin and a hardened
# block's clock pin are sinks.
proc is_tree_cell { master } {
  if { [$master getType] eq "BLOCK" } {
    return 0
  }
  set name [$master getName]
  return [expr { [string match BUF* $name] || [string match INV* $name] || [string match ICG* $name] \
                   || [string match HB* $name] }]
}

set parent [dict create]
set nodes {}
set sinks {}
proc walk { net from } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    dict set ::parent $name $from
    if { [is_tree_cell $master] } {
      lappend ::nodes [list $inst [$iterm getMTerm]]
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          walk [$out getNet] $name
        }
      }
    } else {
      lappend ::sinks [list $inst [$iterm getMTerm]]
    }
  }
}
walk $port_net port

proc centre { inst } {
  set b [$inst getBBox]
  return "[um [expr { ([$b xMin] + [$b xMax]) / 2 }]] [um [expr { ([$b yMin] + [$b yMax]) / 2 }]]"
}

# nodes: place, parent, mid arrival at the input, early and late at the output
set out_arrival [dict create]
foreach entry $nodes {
  lassign $entry inst mterm
  set name [$inst getName]
  set in [rise_arrivals "$name/[$mterm getName]"]
  set out ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set out [rise_arrivals "$name/[[$iterm getMTerm] getName]"]
    }
  }
  if { $in eq "" || $out eq "" } {
    puts "unclocked node $name"
    continue
  }
  dict set out_arrival $name $out
  puts [format "node %s %s %s %s %.3f %.3f %.3f" $name [[$inst getMaster] getName] [centre $inst] \
          [dict get $parent $name] [expr { ([lindex $in 0] + [lindex $in 1]) / 2 }] {*}$out]
}
foreach entry $sinks {
  lassign $entry inst mterm
  set name [$inst getName]
  set kind register
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set kind block
  }
  # a tile's sink is drawn at its clock pin, a register at its centre
  set where [centre $inst]
  if { $kind eq "block" } {
    set b [[$inst findITerm [$mterm getName]] getBBox]
    set where "[um [expr { ([$b xMin] + [$b xMax]) / 2 }]] [um [expr { ([$b yMin] + [$b yMax]) / 2 }]]"
  }
  puts "sink $name $kind $where [dict get $parent $name]"
}

# the chain of nodes from the port down to a sink
proc ancestors { name } {
  set chain {}
  while { [dict exists $::parent $name] } {
    set name [dict get $::parent $name]
    if { $name eq "port" } {
      break
    }
    set chain [linsert $chain 0 $name]
  }
  return $chain
}

# The worst setup paths of the clock, one an endpoint: first over all
# endpoints, then only those between two clocked ends of the clock (its
# registers and the tiles' pins), where the tree's shared part counts.
proc report_paths { ends } {
  foreach end $ends {
    set capture_clock [get_property $end endpoint_clock]
    if { $capture_clock eq "" || [get_name $capture_clock] ne $::clock_name } {
      continue
    }
    set slack [format %.3f [get_property $end slack]]
    set names {}
    set cells {}
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      set name [get_full_name $point]
      lappend names $name
      if { [string first / $name] < 0 } {
        lappend cells ""
      } else {
        # the database escapes the brackets in a flat instance name
        lappend cells [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $point]]]
      }
    }
    lassign $names start finish
    if { [lsearch -exact $cells ""] >= 0 } {
      puts "path $slack $start $finish port"
      continue
    }
    set launch_clock [get_property $end startpoint_clock]
    if { $launch_clock eq "" || [get_name $launch_clock] ne $::clock_name } {
      puts "path $slack $start $finish crossing"
      continue
    }
    set launch [ancestors [lindex $cells 0]]
    set capture [ancestors [lindex $cells 1]]
    set common ""
    foreach a $launch b $capture {
      if { $a ne $b } {
        break
      }
      set common $a
    }
    if { $common eq "" } {
      puts "path $slack $start $finish none"
      continue
    }
    lassign [dict get $::out_arrival $common] early late
    puts [format "path %s %s %s %s %d %d %.3f %.3f" $slack $start $finish $common \
            [llength $launch] [llength $capture] $early $late]
  }
}
set clock [get_clocks $clock_name]
report_paths [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
                -sort_by_slack]
set clocked [concat [all_registers -clock $clock -edge_triggered] [get_cells -filter "ref_name == bfc_tile" *]]
report_paths [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
                -sort_by_slack -from $clocked -to $clocked]
puts "end"
