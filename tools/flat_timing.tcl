# flat timing of the top with every slice instance read as its own netlist
# and parasitics; FLAT_* come from tools/checks.mk
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design prawn_mla
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_SLICE_SPEF)
}
# Port budgets follow the built tree: the constraints take the mean clock
# arrival at the registers, so they are read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# port reference
# Read flat, that mean runs over the slices' flops too. The top's sign-off
# takes it over the top's own flops (macros aside) and averages each flop's
# early and late arrival, so every port budget is moved to the top flop
# nearest that mean, for each clock at this corner.
set references {}
foreach clock [lmap object [all_clocks] { get_name $object }] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set instance [get_property $pin instance]
    if {![string match *_ASAP7_75t_* [get_property $instance ref_name]]} continue
    set inside 0
    foreach slice $::env(FLAT_INSTANCES) {
      if {[string match $slice/* $name]} { set inside 1 }
    }
    if {$inside} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals $name [expr {($early + $late) / 2.0}]
  }
  if {![dict size $arrivals]} {
    error "clock $clock reaches no flop of the top, so its ports have no reference"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  dict for {name arrival} $arrivals {
    if {$nearest eq "" || abs($arrival - $mean) < abs([dict get $arrivals $nearest] - $mean)} {
      set nearest $name
    }
  }
  dict set references $clock $nearest
  puts [format "port reference %s: %s, %.1f ps, mean %.1f ps over %d top flops" \
    $clock $nearest [dict get $arrivals $nearest] $mean [dict size $arrivals]]
}

# The timer keeps no handle on a port delay, so the delays as read are
# written out, taken off and set again on the new reference pins.
proc port_delays {path} {
  set file [open $path]
  set found {}
  foreach line [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
        $line -> direction clock pin port]} {
      lappend found [list $line $direction $clock $pin $port]
    }
  }
  close $file
  return $found
}

write_sdc $::env(FLAT_OUT)/read.sdc
set read_delays [port_delays $::env(FLAT_OUT)/read.sdc]
if {![llength $read_delays]} {
  error "no port delay with a reference pin in the constraints as read"
}
foreach delay [lsort -unique [lmap delay $read_delays { lrange $delay 1 4 }]] {
  lassign $delay direction clock pin port
  unset_${direction}_delay -clock $clock [get_ports $port]
}
set moved {}
foreach delay $read_delays {
  lassign $delay line direction clock pin port
  set new [dict get $references $clock]
  dict incr moved "$clock $pin -> $new"
  eval [string map [list "\{$pin\}" "\{$new\}"] $line]
}
dict for {change count} $moved {
  puts "port reference moved: $change on $count delays"
}

# the delays as timed
write_sdc $::env(FLAT_OUT)/timed.sdc
set timed_delays [port_delays $::env(FLAT_OUT)/timed.sdc]
if {[llength $timed_delays] != [llength $read_delays]} {
  error "[llength $read_delays] port delays read, [llength $timed_delays] timed"
}
foreach delay $timed_delays {
  lassign $delay line direction clock pin port
  if {$pin ne [dict get $references $clock]} {
    error "port $port still counts from $pin"
  }
}
# The written constraints are removed, since in mode shift each holds 40 MB
# of register lists.
file delete $::env(FLAT_OUT)/read.sdc $::env(FLAT_OUT)/timed.sdc

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(FLAT_OUT)/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(FLAT_OUT)/hold_paths.txt
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -digits 1 > $::env(FLAT_OUT)/port_hold_paths.txt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
