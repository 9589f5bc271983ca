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
