# inputs of the sign-off drop check
# Only its settings are taken, each line evaluated in a safe interpreter, since
# the rest of that script runs the check itself and must never run here.
set wanted {odb ohms watts sources volts net}
set settings [interp create -safe]
$settings eval {namespace eval ::so {}}
set script [open $::env(IR_SETTINGS)]
while {[gets $script line] >= 0} {
  if {[regexp {^set ::so::(\w+) } $line -> name] && $name in $wanted} {
    $settings eval $line
  }
}
close $script
foreach name $wanted {
  if {![$settings eval [list info exists ::so::$name]]} {
    puts "Error: $::env(IR_SETTINGS) sets no ::so::$name"
    exit 2
  }
  set $name [$settings eval [list set ::so::$name]]
}
interp delete $settings
if {$net ne $::env(IR_NET)} {
  puts "Error: $::env(IR_SETTINGS) is the check of net $net, not $::env(IR_NET)"
  exit 2
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# layer resistances and supplies
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# power of each instance
set loads 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr loads
  }
}
puts "instances with power: $loads of [dict size $watts]"

# The solver feeds a net at every pin shape, so the net's own pins are turned
# into wires and one new pin carries the source boxes, as the check does.
set supply [$block findNet $net]
set wire [odb::dbSWire_create $supply ROUTED]
foreach port [$supply getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$supply getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $supply ir_source]
}
set pin [odb::dbBPin_create $port]
foreach source $sources {
  lassign $source layer box
  odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
}
$pin setPlacementStatus FIRM
puts "source boxes: [llength $sources]"

# outline, origin, orientation and supply terminal of every instance, in
# database units, and the source boxes

set table [open $::env(IR_INSTANCES) w]
puts $table [list units [$block getDbUnitsPerMicron] net $net volts $volts kind [$supply getSigType]]
foreach source $sources {
  puts $table [list source {*}$source]
}
foreach inst [$block getInsts] {
  set terminal ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
      set box [$iterm getBBox]
      set terminal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }
  set name [string map {\\ {}} [$inst getName]]
  set power 0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $table [list $name [[$inst getMaster] getName] [[$inst getMaster] isBlock] [$inst getOrient] \
    [$inst getOrigin] $outline $terminal $power]
}
close $table

# This build of write_pg_spice stops with map::at once the resistive network
# is written, so the netlist keeps the network and the table gives the loads
# and sources. Any other failure stops the run.
if {[catch {write_pg_spice -net $net $::env(IR_NETLIST)} error]} {
  set netlist [open $::env(IR_NETLIST)]
  set last ""
  while {[gets $netlist line] >= 0} {
    if {$line ne ""} {
      set last $line
    }
  }
  close $netlist
  if {$error ne "map::at" || $last ne "* Sinks"} {
    puts "Error: write_pg_spice: $error"
    exit 1
  }
  puts "write_pg_spice stopped after the resistive network ($error)"
}
