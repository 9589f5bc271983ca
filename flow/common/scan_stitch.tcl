# Chains are stitched by location once the cells have a first place, and
# again on the leaves once the tree is built. Flops that share a clock net
# stay next to each other in a chain, because hops between branches of the
# tree need hold buffers. The groups, and the flops within each group, follow
# a serpentine over the die in strips of half a chain each, and the order is
# cut into chains of equal length.
set block [ord::get_db_block]
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chain_count }
}
if {$chain_count == 0} { utl::error FLW 405 "the design has no scan_in ports" }
set chain_limit $::env(SCAN_CHAIN_LIMIT)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
  if {$bterm eq "NULL"} { utl::error FLW 401 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set groups {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    set clock [[$inst findITerm CLK] getNet]
    set key [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    dict lappend groups $key [list $inst $x $y]
    incr flop_count
  }
}
set per_chain [expr {int(ceil($flop_count / double($chain_count)))}]
# the floorplan check fails such chains; the flow goes on so that the rest is judged
if {$per_chain > $chain_limit} {
  utl::warn FLW 402 "$flop_count flops need $per_chain a chain, over the limit of $chain_limit"
}

set core [$block getCoreArea]
set strip_height [expr {max(1, ([$core yMax] - [$core yMin]) / (2 * $chain_count))}]

# A group that spans the die, such as the free-running registers before the
# tree is built, sorted by x alone would zigzag over the whole height.
proc serpentine {items strip_height bottom} {
  set keyed {}
  foreach item $items {
    set strip [expr {([lindex $item 2] - $bottom) / $strip_height}]
    set along [expr {$strip % 2 ? -[lindex $item 1] : [lindex $item 1]}]
    lappend keyed [list $strip $along $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set placed_groups {}
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set count [llength $members]
  lappend placed_groups [list [serpentine $members $strip_height [$core yMin]] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set flops {}
foreach group [serpentine $placed_groups $strip_height [$core yMin]] {
  lappend flops {*}[lmap member [lindex $group 0] { lindex $member 0 }]
}

set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set order [lrange $flops $first $last]

  # a chain never ends on a synchronizer's first stage
  if {[llength $order] > 1 && [string match *sync_first* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set scan_in [port_net $block "scan_in\[$chain\]"]
  set previous $scan_in
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [output_net $block $inst]
  }

  # the RTL ties the scan outputs low: the port moves to the chain's last output
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} { utl::error FLW 403 "no port scan_out\[$chain\]" }
  set tied [$bterm getNet]
  if {$tied ne "NULL"} { $bterm disconnect }
  $bterm connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] || [string match BUF* [[$inst getMaster] getName]]} {
        if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
          odb::dbInst_destroy $inst
        }
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
  }
  lappend chain_lengths [llength $order]
}
utl::info FLW 404 "scan: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths]"
