# Large clock cells onto the supply grid's via columns, one to a rail segment.
#
# Sourced by the post-tree step first, ahead of the slice branches
# (slice_clock.tcl), which are then balanced against the tree as this step
# leaves it; the branches' own buffers come later and are not moved here.
# The tree's large buffers and clock gates draw ten to forty times the current
# of a logic cell. The tree builder sets them at the centroids of their sinks,
# and the centroids of the spine's subtrees lie together near its axis, so that
# several of them share one stretch of the 18 nm M1 and M2 rails. The rails
# reach the M5 stripes, and through them the upper grid, only where a stripe
# crosses them, every 5.4 um; a large cell midway between two crossings, with
# others beside it, then has the top's worst static drop. Each large clock
# cell is therefore set with its centre between a VDD and a VSS stripe of M5,
# where its rails meet the stripes, with no other large clock cell on either
# of its rails in that column, at the nearest such place to where the tree
# builder put it. They are held there while the other cells are legalised
# around them.
#
# CLOCK_SPREAD_DRIVE: the smallest drive strength (the number after 'x' in
# the cell name) that counts as large; CLOCK_SPREAD_ROWS and
# CLOCK_SPREAD_COLUMNS: how far a cell may move, in rows and in columns.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spread_drive [expr {[info exists ::env(CLOCK_SPREAD_DRIVE)] ? $::env(CLOCK_SPREAD_DRIVE) : 5}]
set spread_rows [expr {[info exists ::env(CLOCK_SPREAD_ROWS)] ? $::env(CLOCK_SPREAD_ROWS) : 40}]
set spread_columns [expr {[info exists ::env(CLOCK_SPREAD_COLUMNS)] ? $::env(CLOCK_SPREAD_COLUMNS) : 4}]

# M5 stripes of each supply: x centre, bottom and top
proc m5_stripes {block net_name} {
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box getDY] <= [$box getDX]} continue
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $found]
}

# columns: the midpoint of a VDD stripe and the VSS stripe beside it, with the
# span that both cover
set vdd_stripes [m5_stripes $block VDD]
set vss_stripes [m5_stripes $block VSS]
set columns {}
foreach vdd $vdd_stripes {
  lassign $vdd vx vlo vhi
  foreach vss $vss_stripes {
    lassign $vss sx slo shi
    if {abs($sx - $vx) > $dbu} continue
    set lo [expr {max($vlo, $slo)}]
    set hi [expr {min($vhi, $shi)}]
    if {$hi > $lo} { lappend columns [list [expr {($vx + $sx) / 2}] $lo $hi] }
  }
}
set columns [lsort -integer -index 0 $columns]
if {![llength $columns]} {
  utl::error FLW 530 "no pair of VDD and VSS stripes on M5 to place the large clock cells under"
}

# rows by their bottom edge; a row's index counts row heights from the lowest
set ::cs_rows_at [dict create]
set row_height 0
set row_base {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set row_height [$site getHeight]
  dict lappend ::cs_rows_at [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
  if {$row_base eq "" || [$box yMin] < $row_base} { set row_base [$box yMin] }
}

# fixed cells (taps, end caps) by row, which the large cells must not cover
set ::cs_fixed_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend ::cs_fixed_at $y [list [$box xMin] [$box xMax]]
  }
}

# the large clock cells: buffers, inverters and gates driving a clock net
proc drive_of {master_name} {
  if {[regexp {^(?:BUF|INV|CKINV|ICG)x(\d+)(?:p(\d+))?} $master_name -> whole part]} {
    return [expr {$whole + ($part eq "" ? 0 : double("0.$part"))}]
  }
  return 0
}
set large {}
foreach inst [$block getInsts] {
  set drive [drive_of [[$inst getMaster] getName]]
  if {$drive < $spread_drive} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend large [list $inst $drive [$inst getName]]
      break
    }
  }
}
# the strongest first, and among equals by name (lsort is stable), so that runs repeat
set large [lsort -index 2 $large]
set large [lsort -real -decreasing -index 1 $large]

proc spans_overlap {a_lo a_hi b_lo b_hi} { expr {$a_lo < $b_hi && $b_lo < $a_hi} }

# a place for a cell of WIDTH centred at column COLUMN on the row at Y, or {}
proc place_at {column y width} {
  lassign $column cx lo hi
  if {$y < $lo || $y > $hi} { return {} }
  if {![dict exists $::cs_rows_at $y]} { return {} }
  foreach row [dict get $::cs_rows_at $y] {
    lassign $row rx_lo rx_hi site orient
    set x [expr {$rx_lo + round(double($cx - $width / 2 - $rx_lo) / $site) * $site}]
    if {$x < $rx_lo || $x + $width > $rx_hi} continue
    if {[dict exists $::cs_fixed_at $y]} {
      foreach span [dict get $::cs_fixed_at $y] {
        if {[spans_overlap $x [expr {$x + $width}] {*}$span]} { return {} }
      }
    }
    if {[dict exists $::cs_taken_at $y]} {
      foreach span [dict get $::cs_taken_at $y] {
        if {[spans_overlap $x [expr {$x + $width}] {*}$span]} { return {} }
      }
    }
    return [list $x $orient]
  }
  return {}
}

set ::cs_taken_at [dict create]
set rails_taken [dict create]
set moved 0
set unplaced {}
set total_move 0
set largest_move 0
foreach entry $large {
  lassign $entry inst drive name
  set box [$inst getBBox]
  set width [$box getDX]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {int(round(double([$box yMin] - $row_base) / $row_height))}]
  # the nearest column
  set nearest 0
  for {set k 0} {$k < [llength $columns]} {incr k} {
    if {abs([lindex $columns $k 0] - $cx) < abs([lindex $columns $nearest 0] - $cx)} { set nearest $k }
  }
  set candidates {}
  for {set k [expr {max(0, $nearest - $spread_columns)}]} {$k <= min([llength $columns] - 1, $nearest + $spread_columns)} {incr k} {
    for {set r [expr {$row - $spread_rows}]} {$r <= $row + $spread_rows} {incr r} {
      set cost [expr {abs([lindex $columns $k 0] - $cx) + abs($r - $row) * $row_height}]
      lappend candidates [list $cost $k $r]
    }
  }
  set found 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost k r
    # a cell in row r draws from the rails at its bottom (r) and top (r + 1)
    if {[dict exists $rails_taken "$k,$r"] || [dict exists $rails_taken "$k,[expr {$r + 1}]"]} continue
    set y [expr {$row_base + $r * $row_height}]
    set place [place_at [lindex $columns $k] $y $width]
    if {![llength $place]} continue
    lassign $place x orient
    dict set rails_taken "$k,$r" $name
    dict set rails_taken "$k,[expr {$r + 1}]" $name
    dict lappend ::cs_taken_at $y [list $x [expr {$x + $width}]]
    set move [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$move > 0} { incr moved }
    incr total_move $move
    set largest_move [expr {max($largest_move, $move)}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set found 1
    break
  }
  if {!$found} { lappend unplaced $name }
}
if {[llength $unplaced]} {
  utl::warn FLW 531 "[llength $unplaced] large clock cells found no free column and stay where the tree put them: [lrange $unplaced 0 9]"
}
utl::info FLW 532 [format "%d large clock cells (drive %s or more) on %d via columns, %d of them moved, by %.2f um on average and %.2f um at most" \
  [llength $large] $spread_drive [llength $columns] $moved \
  [expr {[llength $large] ? double($total_move) / $dbu / [llength $large] : 0}] [expr {double($largest_move) / $dbu}]]

# the other cells round them, then all movable again
detailed_placement
foreach entry $large {
  set inst [lindex $entry 0]
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
