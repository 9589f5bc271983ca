# Port buffers, sourced by the post-tree step before timing repair.
#
# The placer's port buffering runs before the scan chains are stitched, so
# the scan ports come to it without loads, and setup repair may take a port
# buffer out again. Every signal port that does not meet exactly one buffer
# gets one here, beside the port, and the buffer is kept from later repair.
# An output whose buffer repair left far from the port counts as unbuffered:
# the last flop of a chain can lie across the block, and that wire then sets
# the slew that the level above sees at the pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_cell [expr {[info exists ::env(PORT_BUFFER_CELL)] ? $::env(PORT_BUFFER_CELL) : "BUFx4f_ASAP7_75t_SL"}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set ::port_buffer_reach [expr {[info exists ::env(PORT_BUFFER_REACH)] ? $::env(PORT_BUFFER_REACH) : 10.0}]

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_port_buffer {inst bterm} {
  if {![is_buffer $inst]} { return 0 }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set cell [$inst getBBox]
  set dx [expr {abs(([$pin xMin] + [$pin xMax]) - ([$cell xMin] + [$cell xMax])) / 2.0 / $dbu}]
  set dy [expr {abs(([$pin yMin] + [$pin yMax]) - ([$cell yMin] + [$cell yMax])) / 2.0 / $dbu}]
  return [expr {$dx + $dy <= $::port_buffer_reach}]
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name in $clock_ports} continue
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} continue
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    if {[llength $drivers] != 1} continue
    if {[is_port_buffer [[lindex $drivers 0] getInst] $bterm] && [llength [$net getITerms]] == 1} continue
  } else {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 1.0}]
  set buffer [insert_buffer -buffer_cell $port_cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name "port_buf_$added" -net_name "port_net_$added"]
  set_dont_touch $buffer
  incr added
}
utl::info FLW 521 "$added ports given a buffer"
