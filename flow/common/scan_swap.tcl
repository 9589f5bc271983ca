# ASAP7's scan flop SDFH has only QN, the same output as DFFHQN, so each
# DFFHQN becomes the SDFH of its drive and threshold. The chains are stitched
# after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The two masters differ in their pins, which swapMaster refuses, so each flop
# is built again under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set flop_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename "${flop_name}_unscanned"
    set scan_flop [odb::dbInst_create $block $scan_master $flop_name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|SDF)} $name] && ![regexp {^SDFH} $name]} {
    utl::error FLW 302 "[$inst getName] is a $name, which has no scan twin"
  }
}

# Gates that synthesis inferred have their test pin tied low, which would stop
# the gated flops in shift: every gate takes the scan enable instead.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
      if {$net ne "NULL"} { $test_pin disconnect }
      $test_pin connect $scan_enable
      incr gates
    }
  }
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
  }
}
utl::info FLW 303 "scan: $swapped flops swapped, $gates clock gate test pins moved to scan_en"
