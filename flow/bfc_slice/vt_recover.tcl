# Threshold recovery after detailed routing
# The repairs take SLVT cells wherever they gain time, and the routed slice
# then held up to 28% of its cells in SLVT, against the specification's 25%
# (runs/slice-route-17). Here the SLVT cells with the most setup slack, at
# least VT_RECOVER_SLACK ps on every output, become their LVT twins, until
# SLVT holds VT_RECOVER_SHARE percent of the standard cells (fill, decap and
# taps left out). A twin has the same footprint and pins, so the routing
# stays as it is. Timing is read on the routed wires.
#
# An LVT twin is slower and has weaker edges, so the recovery leaves alone
# the cells of the clock tree, whose delays set the skew and hold of every
# register behind them, and the cells whose loads already see a slew of
# VT_RECOVER_MAX_SLEW ps or more. slice-route-17 gave LVT to a BUFx12f on a
# long net whose loads then missed the Liberty limit of 320 ps (336 ps at
# the slow corner, slice-se-17). After the swaps every swapped cell whose
# loads see more than the limit gets SLVT back.
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set min_slack $::env(VT_RECOVER_SLACK)
set share $::env(VT_RECOVER_SHARE)
set max_slew $::env(VT_RECOVER_MAX_SLEW)
set slew_limit $::env(VT_RECOVER_SLEW_LIMIT)

proc pin_of { inst iterm } {
  return [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
}

# worst slew at the loads of a cell's outputs, and whether it drives a clock
proc load_slew { inst } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set pin [pin_of [$load getInst] $load]
      if { $pin eq "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      if { [[$iterm getNet] getSigType] eq "CLOCK" } {
        return 1
      }
      set pin [pin_of $inst $iterm]
      if { $pin ne "" && [get_property $pin is_clock] } {
        return 1
      }
    }
  }
  return 0
}
set clock_cells 0
set slew_cells 0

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
    set pin [pin_of $inst $iterm]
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
  if { $worst eq "" || $worst < $min_slack } {
    continue
  }
  if { [drives_clock $inst] } {
    incr clock_cells
    continue
  }
  if { [load_slew $inst] >= $max_slew } {
    incr slew_cells
    continue
  }
  lappend candidates [list $worst $inst]
}
set target [expr { int($total * $share / 100.0) }]
set needed [expr { $slvt - $target }]
set swapped 0
set swapped_cells {}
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
  lappend swapped_cells $inst
  incr swapped
}

# slew check after the swaps
set restored 0
foreach inst $swapped_cells {
  if { [load_slew $inst] > $slew_limit } {
    set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]
    replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] [get_lib_cells */$twin]
    incr restored
    incr swapped -1
  }
}
puts "Threshold recovery: $clock_cells clock-tree cells and $slew_cells cells with load slews of\
  $max_slew ps or more left alone; $restored swapped cells got SLVT back for slews over $slew_limit ps"
puts [format "Threshold recovery: %d of %d standard cells were SLVT; %d with at least %.0f ps of slack became LVT, leaving %.1f%%" \
  $slvt $total $swapped $min_slack [expr { 100.0 * ($slvt - $swapped) / $total }]]
if { $swapped < $needed } {
  puts "Threshold recovery: [expr { $needed - $swapped }] more cells would be needed for $share%"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
