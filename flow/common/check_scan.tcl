# Trace each scan chain from its input port to its output port
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# A buffer or an inverter: one input, one output, no state. Repairs use clock
# inverters (CKINVDC) and delay cells (HB) on scan paths as well.
proc is_repeater { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

# Follow a net through buffers and inverters to the scan pins that it feeds:
# flops' SI and the scan inputs of hardened blocks.
proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SI" || ([[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]) } {
      lappend loads $iterm
    } elseif { [is_repeater $inst] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend loads {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $loads
}

proc scan_reaches_port { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_repeater $inst] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" && [scan_reaches_port [$out getNet] $port] } {
          return 1
        }
      }
    }
  }
  return 0
}

# A chain that enters a block goes on from the block's scan output of the
# same index, so only this level's flops are counted.
set total 0
set failed 0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set blocks {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend blocks [$inst getName]
      set pin [string map {scan_in scan_out} [[$load getMTerm] getName]]
      set net [[$inst findITerm $pin] getNet]
      if { $net eq "NULL" } {
        break
      }
    } else {
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  set closed [expr { $net ne "NULL" && [scan_reaches_port $net "scan_out\[$chain\]"] }]
  if { [llength $loads] > 1 || !$closed } {
    incr failed
  }
  incr total $length
  set through [expr { [llength $blocks] ? " through [join $blocks {, }]" : "" }]
  puts "chain $chain: $length flops$through, [expr { $closed ? "ends at" : "does not reach" }] scan_out\[$chain\]"
}

set flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr flops
  }
}
puts "scan flops: $flops, on chains: $total"
if { $failed || $chain == 0 || $total != $flops } {
  puts "SCAN CHECK FAILED"
  exit 1
}
