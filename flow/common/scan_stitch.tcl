# Chains are stitched by location once the cells have a first place: the flops
# are cut into horizontal bands, one chain a band, and each chain runs west
# along the upper half of its band and back east along the lower half, so that
# both ends lie near the pin edge.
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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set per_chain [expr {int(ceil($flop_count / double($chain_count)))}]
# the floorplan check fails such chains; the flow goes on so that the rest is judged
if {$per_chain > $chain_limit} {
  utl::warn FLW 402 "$flop_count flops need $per_chain a chain, over the limit of $chain_limit"
}

set flops [lsort -integer -index 2 $flops]
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -decreasing -integer -index 1 [lrange $band $half end]]
  set order [lmap entry [concat $upper $lower] { lindex $entry 0 }]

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
