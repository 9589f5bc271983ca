# clock insertion delay and port-register skew of one level, routed, with
# extracted parasitics; CLOCK_* come from tools/clock_skew.sh
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# instance of a pin, by name: the netlists are flat below each level
proc instance_of {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

# buffers and inverters, which a port's path to its register may pass
set repeaters {}
foreach pattern {BUF* INV* HB* CKINV*} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
    dict set repeaters [get_full_name $cell] 1
  }
}

# Register cells at the ends of the worst path to each end, where nothing
# but repeaters lies between the port and the register. A register behind
# logic is not a port register of the budgets.
proc path_cells {args} {
  global repeaters
  set names {}
  foreach path_end [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set ends {}
    foreach side {startpoint endpoint} {
      lappend ends [instance_of [get_full_name [get_property $path_end $side]]]
    }
    set direct 1
    foreach point [get_property $path_end points] {
      set instance [instance_of [get_full_name [get_property $point pin]]]
      if {$instance ne "" && [lsearch -exact $ends $instance] < 0 && ![dict exists $repeaters $instance]} {
        set direct 0
        break
      }
    }
    if {$direct} {
      foreach instance $ends {
        if {$instance ne ""} {
          dict set names $instance 1
        }
      }
    }
  }
  return $names
}

# hardened blocks count apart, by their clock pin
set blocks {}
if {[info exists ::env(CLOCK_BLOCKS)]} {
  set blocks $::env(CLOCK_BLOCKS)
}
set block_cells {}
set block_names {}
foreach block $blocks {
  foreach cell [get_cells -hierarchical -filter "ref_name == $block"] {
    lappend block_cells $cell
    dict set block_names [get_full_name $cell] 1
  }
}

# registers at the level's ports: the first flops behind every input but the
# scan enable and the clocks, and the last flops before every output
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set groups(ports) [dict merge [path_cells -from $inputs] [path_cells -to [all_outputs]]]

# registers at the blocks' ports, on this level's side
if {[llength $block_cells]} {
  set block_outputs [get_pins -of_objects $block_cells -filter "direction == output"]
  set block_inputs {}
  foreach pin [get_pins -of_objects $block_cells -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]] && ![string match */scan_en [get_full_name $pin]]} {
      lappend block_inputs $pin
    }
  }
  set groups(boundary) [dict merge [path_cells -through $block_outputs] [path_cells -through $block_inputs]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sum 0.0
  set count 0
  set low ""
  set high ""
  foreach group [array names groups] {
    set members($group) {}
  }
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set instance [instance_of [get_full_name $pin]]
    if {[dict exists $block_names $instance]} {
      continue
    }
    set value [arrival $pin]
    if {![string is double -strict $value]} {
      puts "CLOCK unclocked [get_full_name $pin]"
      continue
    }
    set sum [expr {$sum + $value}]
    incr count
    set low [expr {$low eq "" ? $value : min($low, $value)}]
    set high [expr {$high eq "" ? $value : max($high, $value)}]
    foreach group [array names groups] {
      if {[dict exists $groups($group) $instance]} {
        lappend members($group) [list [get_full_name $pin] $value]
      }
    }
  }
  if {!$count} {
    puts "CLOCK $name no registers"
    continue
  }
  set mean [expr {$sum / $count}]
  puts [format "CLOCK %s registers %d insertion mean %.1f min %.1f max %.1f" $name $count $mean $low $high]

  foreach group [lsort [array names groups]] {
    set worst 0.0
    set worst_pin none
    foreach entry $members($group) {
      lassign $entry pin value
      if {abs($value - $mean) >= abs($worst)} {
        set worst [expr {$value - $mean}]
        set worst_pin $pin
      }
    }
    puts [format "CLOCK %s %s %d worst_skew %.1f at %s" $name $group [llength $members($group)] $worst $worst_pin]
  }
}

foreach cell $block_cells {
  set pin [get_pins [get_full_name $cell]/clk]
  puts [format "CLOCK block %s arrival %.1f" [get_full_name $pin] [arrival $pin]]
}
puts "CLOCK end"
