# A port buffer that the post-tree step put on the net of a chain's last flop
# took that flop's logic loads along to the pin, behind a buffer that repair
# may not touch. Those loads go back to the flop's own net, and the buffer
# keeps the port alone.
set block [ord::get_db_block]
set moved 0
set touched {}
foreach inst [$block getInsts] {
  if {![string match port_buf_* [$inst getName]]} continue
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} continue
  if {![llength [$output getBTerms]]} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue

  # The port buffer's input lies at the pin end of the repair's chain from
  # the flop. The loads tap the net of that chain, of the flop's polarity,
  # whose driver stands nearest to them.
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]
  set best $input
  set best_distance -1
  set net $input
  set inverted 0
  while {$net ne ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {!$inverted} {
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} break
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    set net $next
  }
  set input $best
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
    incr moved
  }
  lappend touched $input $output
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 524 "$moved logic loads taken off port buffers, [expr {[llength $touched] / 2}] buffers"
