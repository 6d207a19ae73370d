# Clock arrival at each register of a level with its clock tree, for scripts/check_targets.py
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
foreach sdc $::env(LAYOUT_SDC) {
  read_sdc $sdc
}
set_cmd_units -time ps

# parasitics
if { [info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne "" } {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "extracted $::env(LAYOUT_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

puts "design [[ord::get_db_block] getName]"
puts "database $::env(LAYOUT_DB)"
puts "parasitics $parasitics"
puts "unit ps"

# The arrival is taken midway between the early and the late figure of the
# rising edge, because the derates pull the two apart by about 10%.
proc rise_arrival { pin clock } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return [format %.3f [expr { ($early + $late) / 2 }]]
}

# Hardened blocks carry their own tree, so their clock pins are listed apart
# and the check adds the block's insertion delay from the block's own report.
set blocks {}
if { [info exists ::env(CLOCK_BLOCKS)] } {
  set blocks $::env(CLOCK_BLOCKS)
}

# ports and block pins whose paths make no boundary register, as glob patterns
set skip_ports {}
if { [info exists ::env(CLOCK_SKIP_PORTS)] } {
  set skip_ports $::env(CLOCK_SKIP_PORTS)
}

proc kept_pins { pins patterns } {
  set kept {}
  foreach pin $pins {
    set name [get_name $pin]
    if { [lsearch -exact [lmap pattern $patterns { string match $pattern $name }] 1] < 0 } {
      lappend kept $pin
    }
  }
  return $kept
}

set paths 1000000
set boundary [dict create]
foreach clock [all_clocks] {
  if { [get_property $clock is_virtual] } {
    continue
  }
  set name [get_name $clock]
  puts "clock $name period [get_property $clock period]"

  # register clock pins, by instance
  set clock_pin [dict create]
  set block_pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict set clock_pin [get_full_name $cell] $pin
    if { [get_property $cell ref_name] in $blocks } {
      lappend block_pins $pin
    }
  }

  # registers one path away from a port or a block pin
  set inputs [kept_pins [all_inputs -no_clocks] $skip_ports]
  set outputs [kept_pins [all_outputs] $skip_ports]
  set block_inputs {}
  set block_outputs {}
  foreach pin $block_pins {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if { [get_property $other is_register_clock] } {
        continue
      }
      if { [llength [kept_pins [list $other] $skip_ports]] == 0 } {
        continue
      }
      switch [get_property $other direction] {
        input { lappend block_inputs $other }
        output { lappend block_outputs $other }
      }
    }
  }
  foreach {side options} [list \
      input [list -from $inputs] \
      output [list -to $outputs] \
      to_block [list -to $block_inputs] \
      from_block [list -through $block_outputs]] {
    if { [llength [lindex $options 1]] == 0 } {
      continue
    }
    foreach end [find_timing_paths {*}$options -path_delay max -group_path_count $paths \
                   -endpoint_path_count 10 -unique_paths_to_endpoint] {
      foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
        set cell [get_cells -quiet -of_objects $point]
        if { $cell eq "" } {
          continue
        }
        set instance [get_full_name $cell]
        if { [dict exists $clock_pin $instance] && [get_property $cell ref_name] ni $blocks } {
          dict set boundary $name $instance $side
        }
      }
    }
  }

  dict for {instance pin} $clock_pin {
    set arrival [rise_arrival $pin $clock]
    if { $arrival eq "" } {
      puts "unclocked $name [get_full_name $pin]"
      continue
    }
    if { $pin in $block_pins } {
      puts "block $name [get_full_name $pin] $arrival [get_property [get_cells -of_objects $pin] ref_name]"
    } elseif { [dict exists $boundary $name $instance] } {
      puts "register $name [get_full_name $pin] $arrival [dict get $boundary $name $instance]"
    } else {
      puts "register $name [get_full_name $pin] $arrival"
    }
  }
}
puts "end"
