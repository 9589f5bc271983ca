# Clock branches to the slices, sourced by the post-tree step once the
# constraints are read and the wires estimated.
#
# Each slice's clock pin has joined the clock port's net. It gets a chain of
# buffers of its own from beside the port to beside the pin. All four chains
# are drawn to the same length: up the spine's axis to a turning row, back
# down to the pin's row where that lies below it, and across to the pin. The
# longest branch turns at its own pin's row; the others turn further up, so
# that each branch has the same wire and the same number of stages, one each
# SLICE_CLOCK_SEGMENT um (at least SLICE_CLOCK_STAGES). Branches of equal wire
# scale alike between the corners: when the short branches were padded with
# buffers to meet the long ones at the slow corner, they arrived up to 43 ps
# early at the fast corner, where a buffer is nearly twice as fast and a wire
# is not. Any branch still early gets more stages until the four arrive together.
# The slice's own tree then adds the insertion delay that its timing view
# gives. The register tree is delayed at its root, or the branches at theirs,
# until the slices' registers and the spine's registers meet as nearly as the
# slow and the fast corner allow together.

if {![llength $::hard_block_clock_pins]} return
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_cell [expr {[info exists ::env(SLICE_CLOCK_CELL)] ? $::env(SLICE_CLOCK_CELL) : "BUFx12f_ASAP7_75t_R"}]
set chain_stages [expr {[info exists ::env(SLICE_CLOCK_STAGES)] ? $::env(SLICE_CLOCK_STAGES) : 4}]
set segment_um [expr {[info exists ::env(SLICE_CLOCK_SEGMENT)] ? $::env(SLICE_CLOCK_SEGMENT) : 60.0}]
# balance is left alone within this many ps
set balance_band 12.0

# the slice's insertion delay from a view's max_clock_tree_path or
# min_clock_tree_path table (the middle entry of its first row)
proc slice_insertion_ps {lib_file {type max_clock_tree_path}} {
  set f [open $lib_file]
  set text [read $f]
  close $f
  set pattern "timing_type : $type;"
  append pattern {\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"}
  if {![regexp $pattern $text -> row]} {
    # a view of the placed slice has no tree, and its registers are clocked at the pin
    utl::info FLW 511 "no $type in $lib_file: the slices' registers are taken at their clock pins"
    return 0.0
  }
  set values [split $row ","]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc pin_arrival_ps {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 512 "no clock arrival at $name"
  }
  return $value
}

# mean arrival of the rising edge at the spine's register clock pins
proc register_mean_ps {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {!$count} { utl::error FLW 513 "no register of $clock has a clock arrival" }
  return [expr {$sum / $count}]
}

set root_bterm ""
set first_net [$block findNet [lindex $::hard_block_clock_pins 0 2]]
foreach bterm [$first_net getBTerms] { set root_bterm $bterm }
if {$root_bterm eq ""} { utl::error FLW 514 "the slices' clock net [$first_net getName] has no port" }
set root_box [[lindex [$root_bterm getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $dbu}]
set clock_name [[$root_bterm getNet] getName]

# the register tree's root cell: the one load on the port's net that is no hardened block
set tree_root ""
foreach iterm [[$block findNet $clock_name] getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
  if {$tree_root ne ""} { utl::error FLW 515 "the port's net $clock_name has more than one register tree root" }
  set tree_root "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
if {$tree_root eq ""} { utl::error FLW 515 "the register tree's root was not found on $clock_name" }

# every branch is drawn as long as the longest: rise to the pin's row plus the
# run across
set pin_points {}
set branch_um 0.0
foreach entry $::hard_block_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm $pin_name] getAvgXY] ok px py
  set px [expr {double($px) / $dbu}]
  set py [expr {double($py) / $dbu}]
  lappend pin_points [list $px $py]
  set branch_um [expr {max($branch_um, abs($py - $root_y) + abs($px - $root_x))}]
}
set stages [expr {max($chain_stages, int(ceil($branch_um / $segment_um)))}]
utl::info FLW 518 [format "slice clock branches: %.1f um each, %d stages" $branch_um $stages]

set first_stages {}
set leaf_pins {}
foreach entry $::hard_block_clock_pins point $pin_points {
  lassign $entry inst_name pin_name net_name
  lassign $point px py
  set up [expr {$py > $root_y ? 1 : -1}]
  set run [expr {abs($px - $root_x)}]
  # the turning row: beyond the pin's row by half of what the branch lacks
  set rise [expr {abs($py - $root_y)}]
  set over [expr {($branch_um - $rise - $run) / 2.0}]
  set turn [expr {$rise + $over}]
  set load "$inst_name/$pin_name"
  lappend leaf_pins $load
  # the first stage sits beside the port, so that the port's own net stays
  # short, the last 4 um short of the pin, and the others evenly between
  for {set k $stages} {$k >= 1} {incr k -1} {
    set way [expr {2.0 + ($branch_um - 6.0) * ($k - 1) / ($stages - 1)}]
    if {$way <= $turn} {
      set x $root_x
      set y [expr {$root_y + $up * $way}]
    } elseif {$way <= $turn + $over} {
      set x $root_x
      set y [expr {$root_y + $up * ($turn - ($way - $turn))}]
    } else {
      set x [expr {$root_x + ($px > $root_x ? 1 : -1) * ($way - $turn - $over)}]
      set y $py
    }
    set buffer [insert_buffer -buffer_cell $branch_cell -load_pins [list $load] -location [list $x $y] \
      -buffer_name "slice_clk_${inst_name}_$k" -net_name "slice_clknet_${inst_name}_$k"]
    set load "[get_full_name $buffer]/A"
  }
  lappend first_stages $load
}
estimate_parasitics -placement

# branches that reach their slice early get stages ahead of their first,
# until every slice's clock pin sees about the same arrival
set first_of [dict create]
foreach leaf $leaf_pins first $first_stages { dict set first_of $leaf $first }
for {set round 1} {$round <= 12} {incr round} {
  set latest 0.0
  foreach leaf $leaf_pins { set latest [expr {max($latest, [pin_arrival_ps $leaf])}] }
  set padded 0
  foreach leaf $leaf_pins {
    set arrival [pin_arrival_ps $leaf]
    if {$latest - $arrival <= $balance_band} continue
    set buffer [insert_buffer -buffer_cell $branch_cell -load_pins [list [dict get $first_of $leaf]] \
      -buffer_name "slice_pad_branch_$round" -net_name "slice_pad_branchnet_$round"]
    dict set first_of $leaf "[get_full_name $buffer]/A"
    incr padded
  }
  if {!$padded} break
  estimate_parasitics -placement
}
set first_stages [dict values $first_of]

# the slices' registers against the spine's, at the slow corner (latest
# arrivals) and at the fast corner (earliest), whose views scale apart: the
# spine's tree and the branches are moved by whole stages until the larger of
# the two gaps can shrink no further
set insertion_slow [slice_insertion_ps $::env(SLICE_LIB_SS) max_clock_tree_path]
set insertion_fast [slice_insertion_ps $::env(SLICE_LIB_FF) min_clock_tree_path]
proc pin_arrival_fast_ps {name} {
  set value [get_property [get_pins $name] arrival_min_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 512 "no clock arrival at $name"
  }
  return $value
}
proc register_mean_fast_ps {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set value [get_property $pin arrival_min_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  return [expr {$sum / $count}]
}
proc clock_gaps {leaf_pins clock insertion_slow insertion_fast} {
  set slow 0.0
  set fast 0.0
  foreach pin $leaf_pins {
    set slow [expr {$slow + [pin_arrival_ps $pin]}]
    set fast [expr {$fast + [pin_arrival_fast_ps $pin]}]
  }
  set n [llength $leaf_pins]
  return [list [expr {$slow / $n + $insertion_slow - [register_mean_ps $clock]}] \
    [expr {$fast / $n + $insertion_fast - [register_mean_fast_ps $clock]}]]
}
proc worse_gap {slow fast} { return [expr {max(abs($slow), abs($fast))}] }

# a stage's effect at each corner, measured once it is in; these start values
# are a BUFx12f stage beside the root
set tree_step {22.0 12.0}
set branch_step {22.0 12.0}
for {set round 1} {$round <= 24} {incr round} {
  lassign [clock_gaps $leaf_pins $clock_name $insertion_slow $insertion_fast] gap_slow gap_fast
  utl::info FLW 516 [format "slice clock round %d: slices' registers less the spine's %.1f ps at the slow corner, %.1f ps at the fast corner" $round $gap_slow $gap_fast]
  set now [worse_gap $gap_slow $gap_fast]
  if {$now <= $balance_band} break
  set with_tree [worse_gap [expr {$gap_slow - [lindex $tree_step 0]}] [expr {$gap_fast - [lindex $tree_step 1]}]]
  set with_branch [worse_gap [expr {$gap_slow + [lindex $branch_step 0]}] [expr {$gap_fast + [lindex $branch_step 1]}]]
  if {$with_tree < $now && $with_tree <= $with_branch} {
    # the spine's registers are early: one more stage ahead of the register tree
    set buffer [insert_buffer -buffer_cell $branch_cell -load_pins [list $tree_root] -buffer_name "slice_balance_tree_$round" -net_name "slice_balance_treenet_$round"]
    set tree_root "[get_full_name $buffer]/A"
    estimate_parasitics -placement
    lassign [clock_gaps $leaf_pins $clock_name $insertion_slow $insertion_fast] next_slow next_fast
    set tree_step [list [expr {$gap_slow - $next_slow}] [expr {$gap_fast - $next_fast}]]
  } elseif {$with_branch < $now} {
    # the slices are early: one more stage ahead of every branch
    set next {}
    foreach load $first_stages {
      set buffer [insert_buffer -buffer_cell $branch_cell -load_pins [list $load] -buffer_name "slice_balance_branch_$round" -net_name "slice_balance_branchnet_$round"]
      lappend next "[get_full_name $buffer]/A"
    }
    set first_stages $next
    estimate_parasitics -placement
    lassign [clock_gaps $leaf_pins $clock_name $insertion_slow $insertion_fast] next_slow next_fast
    set branch_step [list [expr {$next_slow - $gap_slow}] [expr {$next_fast - $gap_fast}]]
  } else {
    break
  }
}
foreach pin $leaf_pins {
  utl::info FLW 517 [format "slice clock pin %s: arrival %.1f ps at the slow corner" $pin [pin_arrival_ps $pin]]
}
