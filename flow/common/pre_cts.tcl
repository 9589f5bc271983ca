# The platform prices clock wires at 51 ohm/um, while the trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs and register files on a macro tree of
# their own, clocked well before the flops. Their clock pins leave the net
# here and join the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 501 "[llength $::macro_clock_pins] macro clock pins held apart from the tree"
