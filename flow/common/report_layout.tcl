# Timing, clock tree and size of a level after its clock tree, at one corner
define_corners $::env(CORNER)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty -corner $::env(CORNER) $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Routed levels are timed on their extracted wires, earlier ones on estimates.
proc layout_parasitics { } {
  if { [info exists ::env(LAYOUT_SPEF)] } {
    read_spef -corner $::env(CORNER) $::env(LAYOUT_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}

# The port budgets count from the mean arrival of the built tree. The
# parasitics are read again after the constraints, because a load that an SDC
# sets after them is not timed until they are.
layout_parasitics
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
layout_parasitics

puts "corner $::env(CORNER)"

# size
set counts [dict create logic 0 macro 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict incr counts macro
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    dict incr counts physical
  } else {
    dict incr counts logic
  }
}
report_design_area
puts "cells [expr { [dict get $counts logic] + [dict get $counts macro] }] ([dict get $counts macro] macros),\
  taps, endcaps and fillers [dict get $counts physical]"

# slack
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

# Clock latency at the registers, midway between the early and late arrival
# of the rising edge, as the port budgets count it
proc clock_latency { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr { ($early + $late) / 2 }]
}
set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if { [$master isBlock] } {
    lappend macros $pin
  } elseif { ![string match ICG* [$master getName]] } {
    lappend registers $pin
  }
}
set latencies [lmap pin $registers { clock_latency $pin }]
set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
set slews [lmap pin $registers { get_property $pin slew_max }]
puts [format "clock latency at %d registers: least %.1f, mean %.1f, most %.1f, spread %.1f ps" \
  [llength $registers] [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] \
  [expr { [tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies] }]]
puts [format "largest clock slew at a register: %.1f ps" [tcl::mathfunc::max {*}$slews]]
foreach pin $macros {
  puts [format "macro clock pin %s: latency %.1f ps, %+.1f ps from the mean" [get_full_name $pin] \
    [clock_latency $pin] [expr { [clock_latency $pin] - $mean }]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Registers at the ports, against the mean that their budgets count from.
# Logic between a port and its register is followed a few levels deep.
proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]] }]
}

proc registers_after { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [is_register $inst] } {
      lappend found $inst
    } elseif { $depth > 0 } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found {*}[registers_after [$out getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $found
}

proc registers_before { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [is_register $inst] } {
      lappend found $inst
    } elseif { $depth > 0 } {
      foreach in [$inst getITerms] {
        if { [$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial] } {
          lappend found {*}[registers_before [$in getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core scan_en} } {
    continue
  }
  if { [$bterm getIoType] eq "INPUT" } {
    set insts [registers_after $net 8]
  } else {
    set insts [registers_before $net 8]
  }
  foreach inst $insts {
    dict set port_registers [$inst getName] [sta::db_to_sta_pin [$inst findITerm CLK]]
  }
}
set offsets [lmap pin [dict values $port_registers] { expr { [clock_latency $pin] - $mean } }]
puts [format "port registers: %d, from the mean %+.1f to %+.1f ps" [llength $offsets] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# The scan enable reaches every scan flop, through a buffer tree of its own.
proc buffer_tree { net depth } {
  set buffers 0
  set deepest $depth
  set widest [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lassign [buffer_tree [$out getNet] [expr { $depth + 1 }]] below below_deepest below_widest
          incr buffers [expr { $below + 1 }]
          set deepest [expr { max($deepest, $below_deepest) }]
          set widest [expr { max($widest, $below_widest) }]
        }
      }
    }
  }
  return [list $buffers $deepest $widest]
}
if { [$block findBTerm scan_en] ne "NULL" } {
  lassign [buffer_tree [[$block findBTerm scan_en] getNet] 0] buffers deepest widest
  puts "scan_en tree: $buffers buffers, $deepest levels, at most $widest pins on a net"
}
