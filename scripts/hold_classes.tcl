# hold buffers by class: a input port, b scan hop, c reg to reg, d macro input, e other
# (make hold-classes; HOLD_SPEF=placement reads the placement's estimates)

proc hc_fail {message} {
  puts "HOLD CLASSES FAIL: $message"
  exit 1
}
proc hc_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq "\0required"} { hc_fail "$name is not set" }
  return $default
}

set hc_out [hc_env HOLD_OUT \0required]
file mkdir $hc_out
set hc_region [hc_env HOLD_REGION "120 60 130 100"]
set hc_root_gates [hc_env HOLD_ROOT_GATES "*root_gate*"]

# ---------------------------------------------------------------- statistics
proc hc_stats {values} {
  set values [lsort -real $values]
  set n [llength $values]
  if {!$n} { return [list 0 - - - -] }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($n)}]
  set median [lindex $values [expr {$n / 2}]]
  list $n [lindex $values 0] $mean $median [lindex $values end]
}
proc hc_f {value} { expr {$value eq "-" ? "-" : [format %.1f $value]} }
proc hc_mmm {values} {
  lassign [hc_stats $values] n lo mean median hi
  if {!$n} { return "-" }
  return "[hc_f $lo]/[hc_f $mean]/[hc_f $hi]"
}

# Reads the two tables back and writes the summary; used after collection and alone.
proc hc_summarize {out} {
  foreach table {endpoints buffers} {
    if {![file exists $out/$table.tsv]} { hc_fail "$out/$table.tsv is missing" }
    set file [open $out/$table.tsv]
    set head [split [gets $file] \t]
    set rows($table) {}
    while {[gets $file line] >= 0} {
      set row {}
      foreach key $head value [split $line \t] { dict set row $key $value }
      lappend rows($table) $row
    }
    close $file
  }
  if {![llength $rows(buffers)]} { hc_fail "no hold buffers in $out/buffers.tsv" }
  set all {}
  if {[file exists $out/classes.tsv]} {
    set file [open $out/classes.tsv]
    gets $file
    while {[gets $file line] >= 0} { dict set all {*}[split $line \t] }
    close $file
  }
  set classes {}
  foreach row $rows(buffers) {
    dict lappend classes [dict get $row class] $row
  }
  foreach class [dict keys $all] { if {![dict exists $classes $class]} { dict set classes $class {} } }
  foreach row $rows(endpoints) {
    set class [dict get $row class]
    if {![dict get $row served]} continue
    if {![dict exists $classes $class]} { dict set classes $class {} }
    dict lappend ends $class $row
  }
  set meta [open $out/meta.txt]
  set text [read $meta]
  close $meta
  set report [open $out/summary.txt w]
  puts $report [string trim $text]
  puts $report ""
  puts $report "Per class and subclass. Times in ps at the corner of the run. launch = clock arrival at the launching"
  puts $report "register (early) or, for a port, the input delay's reference arrival; capture = clock arrival at the"
  puts $report "capturing pin (late); skew = launch - capture; chain = delay of the hold buffers on the worst hold path;"
  puts $report "bare = slack - chain, the slack that path would have with its buffers taken out (an estimate)."
  puts $report "served = endpoints downstream of a hold buffer whose worst hold path has this class; all = every hold"
  puts $report "endpoint of the class in the level; on_path = served endpoints with a hold buffer on that worst path;"
  puts $report "region = buffers in HOLD_REGION; crpr = mean common path credit on those paths; mid_skew = mean of"
  puts $report "launch - capture with both arrivals midway between early and late (the skew the derates do not make)."
  puts $report ""
  set format "%-30s %7s %6s %6s %6s %7s  %-19s %-19s %-19s %7s %7s %6s %6s %6s %6s %7s"
  puts $report [format $format class buffers region all served on_path "launch min/mean/max" "capture min/mean/max" \
    "skew min/mean/max" skew_med mid_skew crpr slack chain bare bare_min]
  set total_buffers 0
  set total_region 0
  foreach class [lsort [dict keys $classes]] {
    set buffers [dict get $classes $class]
    set region 0
    foreach row $buffers { incr region [dict get $row in_region] }
    set endrows [expr {[dict exists $ends $class] ? [dict get $ends $class] : {}}]
    set launch {}; set capture {}; set skew {}; set slack {}; set chain {}; set bare {}; set crpr {}; set mid {}
    set on_path 0
    foreach row $endrows {
      if {[dict get $row launch] ne "-"} { lappend launch [dict get $row launch]; lappend skew [expr {[dict get $row launch] - [dict get $row capture]}] }
      lappend capture [dict get $row capture]
      lappend slack [dict get $row slack]
      lappend crpr [dict get $row crpr]
      if {[dict get $row mid_skew] ne "-"} { lappend mid [dict get $row mid_skew] }
      lappend chain [dict get $row chain]
      lappend bare [expr {[dict get $row slack] - [dict get $row chain]}]
      if {[dict get $row holds_on_path] > 0} { incr on_path }
    }
    incr total_buffers [llength $buffers]
    incr total_region $region
    set count [expr {[dict exists $all $class] ? [dict get $all $class] : 0}]
    puts $report [format $format $class [llength $buffers] $region $count [llength $endrows] $on_path [hc_mmm $launch] \
      [hc_mmm $capture] [hc_mmm $skew] [hc_f [lindex [hc_stats $skew] 3]] [hc_f [lindex [hc_stats $mid] 2]] [hc_f [lindex [hc_stats $crpr] 2]] [hc_f [lindex [hc_stats $slack] 2]] \
      [hc_f [lindex [hc_stats $chain] 2]] [hc_f [lindex [hc_stats $bare] 2]] [hc_f [lindex [hc_stats $bare] 1]]]
  }
  puts $report [format "%-30s %7d %6d %6d" total $total_buffers $total_region [tcl::mathop::+ 0 {*}[dict values $all]]]
  # the same by main class
  puts $report ""
  set main {}
  foreach class [dict keys $classes] {
    set key [lindex [split $class .] 0]
    dict lappend main $key {*}[dict get $classes $class]
  }
  set mainends {}
  dict for {class rowsof} $ends { dict lappend mainends [lindex [split $class .] 0] {*}$rowsof }
  foreach key [lsort [dict keys $main]] {
    set region 0
    foreach row [dict get $main $key] { incr region [dict get $row in_region] }
    set endrows [expr {[dict exists $mainends $key] ? [dict get $mainends $key] : {}}]
    set launch {}; set capture {}; set skew {}; set slack {}; set chain {}; set bare {}; set crpr {}; set mid {}
    set on_path 0
    foreach row $endrows {
      if {[dict get $row launch] ne "-"} { lappend launch [dict get $row launch]; lappend skew [expr {[dict get $row launch] - [dict get $row capture]}] }
      lappend capture [dict get $row capture]
      lappend slack [dict get $row slack]
      lappend crpr [dict get $row crpr]
      if {[dict get $row mid_skew] ne "-"} { lappend mid [dict get $row mid_skew] }
      lappend chain [dict get $row chain]
      lappend bare [expr {[dict get $row slack] - [dict get $row chain]}]
      if {[dict get $row holds_on_path] > 0} { incr on_path }
    }
    set count 0
    dict for {class n} $all { if {[lindex [split $class .] 0] eq $key} { incr count $n } }
    puts $report [format $format "class $key" [llength [dict get $main $key]] $region $count [llength $endrows] $on_path [hc_mmm $launch] \
      [hc_mmm $capture] [hc_mmm $skew] [hc_f [lindex [hc_stats $skew] 3]] [hc_f [lindex [hc_stats $mid] 2]] [hc_f [lindex [hc_stats $crpr] 2]] [hc_f [lindex [hc_stats $slack] 2]] \
      [hc_f [lindex [hc_stats $chain] 2]] [hc_f [lindex [hc_stats $bare] 2]] [hc_f [lindex [hc_stats $bare] 1]]]
  }
  close $report
  set report [open $out/summary.txt]
  puts [read $report]
  close $report
}

if {[hc_env HOLD_SUMMARY_ONLY 0]} {
  hc_summarize $hc_out
  puts "HOLD CLASSES DONE: $hc_out/summary.txt"
  exit 0
}

# ---------------------------------------------------------------- inputs
set hc_db [hc_env HOLD_DB \0required]
set hc_spef [hc_env HOLD_SPEF \0required]
set hc_sdc [hc_env HOLD_SDC \0required]
set hc_libs [hc_env HOLD_LIBS \0required]
foreach file [concat [list $hc_db $hc_sdc] $hc_libs] {
  if {![file readable $file]} { hc_fail "$file is missing" }
}
if {$hc_spef ne "placement" && ![file readable $hc_spef]} { hc_fail "parasitics $hc_spef are missing" }

foreach lib $hc_libs { read_liberty $lib }
read_db $hc_db
set block [ord::get_db_block]

# the hold buffers, by the repair's naming
set hc_holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set hc_holds [$inst getName] $inst }
}
if {![dict size $hc_holds]} { hc_fail "$hc_db holds no hold buffers (no instance named hold<N>)" }
puts "hold buffers in the database: [dict size $hc_holds]"

# parasitics before the constraints, whose port budgets take the mean clock arrival
if {$hc_spef eq "placement"} {
  source [hc_env HOLD_RC_TCL /opt/orfs/flow/platforms/asap7/setRC.tcl]
  # as flow/common/pre_cts.tcl prices the clock trunks
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set hc_parasitics "placement estimates"
} else {
  read_spef $hc_spef
  set hc_parasitics $hc_spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    hc_fail "cannot read report_parasitic_annotation after read_spef $hc_spef"
  }
  # Unused outputs (adders' CON) have no wire and no parasitics; a SPEF of
  # another layout leaves thousands of drivers bare, hold buffers among them.
  set bare_holds [regexp -all -line {^\s*hold[0-9]+/} $annotation]
  if {$bare_holds || $unannotated > 0.02 * [llength [$block getInsts]]} {
    hc_fail "$unannotated drivers, $bare_holds of them hold buffers, have no parasitics from $hc_spef: not this layout's SPEF"
  }
  puts "unannotated drivers: $unannotated"
}
set ::env(SCAN_EN_FREE) [hc_env HOLD_SCAN_EN_FREE 1]
set ::clock_tree_built 1
read_sdc $hc_sdc
set_propagated_clock [all_clocks]

set hc_worst [sta::worst_slack_cmd min]

# the early (min) or late (max) arrival of the rising clock at a pin, in seconds
proc hc_clk_arrival {pin side} {
  set best ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$best eq "" || ($side eq "min" ? $arrival < $best : $arrival > $best)} { set best $arrival }
    }
    $paths finish
  }
  return $best
}
# the input delays' reference: the register at the mean clock arrival (at_mean_arrival in /opt/signoff/sdc.tcl)
set hc_outside [at_mean_arrival clk]
set hc_reference [lindex $hc_outside [expr {[lsearch -exact $hc_outside -reference_pin] + 1}]]
if {[lsearch -exact $hc_outside -reference_pin] < 0} { hc_fail "the constraints' port budgets have no reference pin: is the clock propagated?" }
set hc_reference_early [hc_clk_arrival $hc_reference min]
set hc_reference_late [hc_clk_arrival $hc_reference max]
puts "input delay reference [sta::get_full_name $hc_reference]: early [format %.1f [expr {$hc_reference_early * 1e12}]] ps, late [format %.1f [expr {$hc_reference_late * 1e12}]] ps"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $hc_out/worst.rpt

# ---------------------------------------------------------------- clock branches
set hc_dbu [$block getDbUnitsPerMicron]
proc hc_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
# nets that feed a macro clock buffer or a macro clock pin
set hc_macro_leaf_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match macro_clk* [$inst getName]]} {
    set in [$inst findITerm A]
    if {$in ne "NULL" && [$in getNet] ne "NULL"} { dict set hc_macro_leaf_nets [[$in getNet] getName] 1 }
  }
}
# {leaf driver, tree leaf buffer, clock gates other than the root's, macro shared} for a clock pin's net
proc hc_branch {net} {
  global hc_branch_memo hc_macro_leaf_nets hc_root_gates
  if {$net eq "NULL"} { return [list - - {} 0] }
  set key [$net getName]
  if {[info exists hc_branch_memo($key)]} { return $hc_branch_memo($key) }
  set leaf_driver -
  set tree_leaf -
  set shared 0
  set gates {}
  set at $net
  for {set step 0} {$step < 64 && $at ne "NULL"} {incr step} {
    set drv [hc_driver $at]
    if {$drv eq ""} break
    set inst [$drv getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$leaf_driver eq "-"} { set leaf_driver $name }
    if {[string match ICG* $master]} {
      if {![string match $hc_root_gates $name]} { lappend gates $name }
      set at [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      if {$tree_leaf eq "-" && ![string match macro_clk* $name]} {
        set tree_leaf $name
        set shared [dict exists $hc_macro_leaf_nets [$at getName]]
      }
      set at [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set hc_branch_memo($key) [list $leaf_driver $tree_leaf $gates $shared]
}
proc hc_clock_net {dbinst} {
  foreach pin {CLK clk} {
    set iterm [$dbinst findITerm $pin]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc hc_is_seq {master} { regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master }

# ---------------------------------------------------------------- served endpoints
# The endpoints downstream of a buffer through combinational cells, by pin name.
proc hc_served {inst} {
  set ends {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  set seen {}
  while {[llength $queue] && [dict size $seen] < 2000} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { dict set ends [string map {\\ {}} [$bterm getName]] 1 }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set li [$load getInst]
      set master [$li getMaster]
      if {[$master isBlock] || [hc_is_seq [$master getName]]} {
        # the database escapes brackets in names, the timer's full names do not
        dict set ends [string map {\\ {}} "[$li getName]/[[$load getMTerm] getName]"] 1
        continue
      }
      foreach out [$li getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  dict keys $ends
}

set hc_served_by {}
set hc_serves {}
dict for {name inst} $hc_holds {
  set ends [hc_served $inst]
  dict set hc_serves $name $ends
  foreach end $ends { dict lappend hc_served_by $end $name }
}
puts "endpoints served by hold buffers: [dict size $hc_served_by]"

# ---------------------------------------------------------------- worst hold path of each endpoint
proc hc_ps {seconds} { expr {$seconds * 1e12} }
proc hc_port_group {name} {
  foreach {pattern group} {bk_* broadcast bv_* broadcast ql_* broadcast scan_in* scan_in scan_en scan_en
                           cfg_* cfg rst_n reset wake reset ho_ready head} {
    if {[string match $pattern $name]} { return $group }
  }
  return other
}
proc hc_side {branch} { expr {[llength [lindex $branch 2]] ? "gated" : "free"} }

set hc_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "hold path ends: [llength $hc_ends]"
set hc_endrows {}
set hc_candidates {}
set hc_all_classes {}
foreach end $hc_ends {
  if {![$end is_check] && ![$end is_output_delay]} continue
  set pin [$end pin]
  set ep [sta::get_full_name $pin]
  set served [dict exists $hc_served_by $ep]
  set path [$end path]
  set points [$end points]
  set first [lindex $points 0]
  set start [$first pin]
  # the capturing side
  set end_port [$pin is_top_level_port]
  set capture_master -
  set capture_block 0
  set capture_branch [list - - {} 0]
  set end_pin_name port
  if {!$end_port} {
    set cinst [sta::sta_to_db_inst [$pin instance]]
    set capture_master [[$cinst getMaster] getName]
    set capture_block [[$cinst getMaster] isBlock]
    set capture_branch [hc_branch [hc_clock_net $cinst]]
    set end_pin_name [[[sta::sta_to_db_pin $pin] getMTerm] getName]
  }
  # the launching side
  set start_port [$start is_top_level_port]
  set launch_master -
  set launch_block 0
  set launch_branch [list - - {} 0]
  if {!$start_port} {
    set linst [sta::sta_to_db_inst [$start instance]]
    set launch_master [[$linst getMaster] getName]
    set launch_block [[$linst getMaster] isBlock]
    set launch_branch [hc_branch [hc_clock_net $linst]]
  }
  set start_name [sta::get_full_name $start]
  # the class
  if {$start_port && [sta::pin_direction $start] eq "input"} {
    set class a.[hc_port_group $start_name]
  } elseif {$capture_block} {
    set class d.[expr {$start_port ? "port" : [hc_side $launch_branch]}]_to_macro
  } elseif {$launch_block} {
    set class e.from_macro
  } elseif {$end_port} {
    set class e.output_port
  } elseif {[string match SDF* $capture_master] && $end_pin_name in {SI SE}} {
    set same [expr {[lindex $launch_branch 0] eq [lindex $capture_branch 0] ? "same_leaf" : "other_leaf"}]
    set class b.[string tolower $end_pin_name].$same
  } elseif {[regexp {^(DFF|SDF)} $capture_master] && $end_pin_name eq "D"} {
    set class c.[hc_side $launch_branch]_to_[hc_side $capture_branch]
    if {[lindex $capture_branch 3]} { append class .macro_leaf }
  } elseif {[string match ICG* $capture_master]} {
    set class e.clock_gate_[string tolower $end_pin_name]
  } else {
    set class e.other_[string tolower $end_pin_name]
  }
  dict incr hc_all_classes $class
  if {!$served} continue
  # hold buffers on the worst path and the delay of their runs
  set holds {}
  set chain 0.0
  set run_start ""
  foreach point $points {
    set ppin [$point pin]
    set in_hold 0
    if {![$ppin is_top_level_port]} {
      set iname [sta::get_full_name [$ppin instance]]
      if {[dict exists $hc_holds $iname]} {
        set in_hold 1
        if {[sta::pin_direction $ppin] eq "input"} {
          if {$run_start eq ""} { set run_start [$point arrival] }
        } else {
          if {[lsearch -exact $holds $iname] < 0} { lappend holds $iname }
          set run_end [$point arrival]
        }
      }
    }
    if {!$in_hold && $run_start ne ""} {
      set chain [expr {$chain + [hc_ps [expr {$run_end - $run_start}]]}]
      set run_start ""
    }
  }
  set slack [hc_ps [$end slack]]
  set capture [hc_ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
  if {$start_port} {
    set launch [hc_ps $hc_reference_early]
  } else {
    set clock_pin [[$start instance] find_pin CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} { set clock_pin [[$start instance] find_pin clk] }
    set launch [expr {$clock_pin in {NULL {}} ? "-" : [hc_ps [hc_clk_arrival $clock_pin min]]}]
  }
  # midway (early + late) / 2 arrivals, as the port budgets take them: the skew without the derates' spread
  if {$start_port} {
    set launch_mid [hc_ps [expr {($hc_reference_early + $hc_reference_late) / 2}]]
  } elseif {$launch eq "-"} {
    set launch_mid -
  } else {
    set launch_mid [expr {($launch + [hc_ps [hc_clk_arrival $clock_pin max]]) / 2}]
  }
  set capture_mid $capture
  if {!$end_port} {
    set capture_pin [[$pin instance] find_pin CLK]
    if {$capture_pin in {NULL {}}} { set capture_pin [[$pin instance] find_pin clk] }
    if {$capture_pin ni {NULL {}}} { set capture_mid [expr {($capture + [hc_ps [hc_clk_arrival $capture_pin min]]) / 2}] }
  }
  set mid_skew [expr {$launch_mid eq "-" ? "-" : [format %.2f [expr {$launch_mid - $capture_mid}]]}]
  set crpr [hc_ps [$end check_crpr]]
  set row [list endpoint $ep class $class served $served start $start_name \
    launch [expr {$launch eq "-" ? "-" : [format %.2f $launch]}] capture [format %.2f $capture] crpr [format %.2f $crpr] mid_skew $mid_skew \
    slack [format %.2f $slack] chain [format %.2f $chain] \
    holds_on_path [llength $holds] served_by [llength [dict get $hc_served_by $ep]] \
    launch_leaf [lindex $launch_branch 0] capture_leaf [lindex $capture_branch 0] \
    launch_tree_leaf [lindex $launch_branch 1] capture_tree_leaf [lindex $capture_branch 1] \
    launch_gates [llength [lindex $launch_branch 2]] capture_gates [llength [lindex $capture_branch 2]] \
    capture_macro_leaf [lindex $capture_branch 3]]
  dict set hc_endrows $ep $row
  if {[info exists ::env(HOLD_DEBUG)] && ![info exists hc_debugged($class)]} {
    set hc_debugged($class) 1
    puts "debug $class: $row"
    report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1
  }
  foreach name $holds { dict lappend hc_candidates $name [list $slack $class] }
}
set file [open $hc_out/classes.tsv w]
puts $file "class\tendpoints"
dict for {class count} $hc_all_classes { puts $file "$class\t$count" }
close $file
if {![dict size $hc_endrows]} { hc_fail "no hold path ends at the endpoints that the hold buffers serve" }

set file [open $hc_out/endpoints.tsv w]
puts $file [join [dict keys [lindex [dict values $hc_endrows] 0]] \t]
dict for {ep row} $hc_endrows { puts $file [join [dict values $row] \t] }
close $file

# ---------------------------------------------------------------- buffers
lassign $hc_region rx0 ry0 rx1 ry1
set file [open $hc_out/buffers.tsv w]
puts $file [join {buffer master x y in_region class by served first_endpoint} \t]
dict for {name inst} $hc_holds {
  set ends [dict get $hc_serves $name]
  if {[dict exists $hc_candidates $name]} {
    set class [lindex [lsort -real -index 0 [dict get $hc_candidates $name]] 0 1]
    set by path
  } else {
    set votes {}
    foreach ep $ends { if {[dict exists $hc_endrows $ep]} { dict incr votes [dict get $hc_endrows $ep class] } }
    if {[dict size $votes]} {
      set class [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
      set by cone
    } else {
      set class e.unserved
      set by none
    }
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $hc_dbu}]
  set y [expr {double($y) / $hc_dbu}]
  set in_region [expr {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1}]
  puts $file [join [list $name [[$inst getMaster] getName] [format %.2f $x] [format %.2f $y] $in_region $class $by \
    [llength $ends] [lindex $ends 0]] \t]
}
close $file

set meta [open $hc_out/meta.txt w]
puts $meta "database: $hc_db"
puts $meta "parasitics: $hc_parasitics"
puts $meta "constraints: $hc_sdc (SCAN_EN_FREE=$::env(SCAN_EN_FREE)), libraries: [llength $hc_libs] files, first [file tail [lindex $hc_libs 0]]"
puts $meta "hold buffers: [dict size $hc_holds]; endpoints served: [dict size $hc_served_by]; worst hold slack [format %.2f [hc_ps $hc_worst]] ps"
close $meta

hc_summarize $hc_out
puts "HOLD CLASSES DONE: $hc_out/summary.txt"
