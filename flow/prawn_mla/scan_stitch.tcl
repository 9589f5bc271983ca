# The spine's flops are stitched by place once the cells have a first place.
# A chain holds flops of one clock alone, and every chain runs north along the
# west half of a vertical band and back south along its east half, so that
# both ends lie near the south-edge pins. The slices' chains pass through
# their own pins and are not touched here.
set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# the spine's chains are those whose scan_in drives nothing yet
set spine_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend spine_chains $index }
}
set spine_chains [lsort -integer $spine_chains]
set chain_count [llength $spine_chains]
if {!$chain_count} { utl::error FLW 500 "no free scan_in port for the spine's chains" }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock port behind a net, through clock gates and buffers
proc clock_root {net} {
  global roots
  if {[info exists roots($net)]} { return $roots($net) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
  }
  set roots($net) $root
  return $root
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 501 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk hclk}} { utl::error FLW 502 "[$inst getName] is clocked from no clock port" }
  lassign [centre $inst] x y
  dict lappend domains $root [list $inst $x $y]
}

# chains shared by flop count, at least one for each clock
set total 0
dict for {root flops} $domains { incr total [llength $flops] }
set hclk_chains [expr {max(1, int(round($chain_count * [llength [dict get $domains hclk]] / double($total))))}]
set shares [list hclk $hclk_chains clk [expr {$chain_count - $hclk_chains}]]

set position 0
set chain_lengths {}
foreach {root chains} $shares {
  set flops [lsort -integer -index 1 [dict get $domains $root]]
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  if {$per_chain > $chain_limit} {
    utl::error FLW 503 "[llength $flops] flops on $root need $per_chain a chain in $chains chains, over the limit of $chain_limit"
  }
  for {set band 0} {$band < $chains} {incr band} {
    set members [lrange $flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -decreasing -integer -index 2 [lrange $members $half end]]
    set order [lmap entry [concat $west $east] { lindex $entry 0 }]

    # a chain never ends on a synchronizer's first stage
    if {[llength $order] > 1 && [string match *sync_first* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set chain [lindex $spine_chains $position]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
      $scan_input connect $previous
      set previous [output_net $block $inst]
    }

    # the RTL ties the spine's scan outputs low: the port moves to the chain's end
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} { utl::error FLW 504 "no port scan_out\[$chain\]" }
    set tied [$bterm getNet]
    if {$tied ne "NULL"} { $bterm disconnect }
    $bterm connect $previous
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
    }
    lappend chain_lengths "$chain $root [llength $order]"
    incr position
  }
}
utl::info FLW 505 "scan: $total spine flops in $chain_count chains (index, clock, length): $chain_lengths"
