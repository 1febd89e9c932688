namespace eval spares {
  variable free {}
  variable orients {}
}

# parts of the intervals that no cut covers
proc spares::subtract { intervals cuts } {
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_left cut_right
    set kept {}
    foreach interval $intervals {
      lassign $interval left right
      if { $cut_right <= $left || $cut_left >= $right } {
        lappend kept $interval
        continue
      }
      if { $cut_left > $left } {
        lappend kept [list $left $cut_left]
      }
      if { $cut_right < $right } {
        lappend kept [list $cut_right $right]
      }
    }
    set intervals $kept
  }
  return $intervals
}

proc spares::intersect { first second } {
  set common {}
  foreach a $first {
    foreach b $second {
      set left [expr { max([lindex $a 0], [lindex $b 0]) }]
      set right [expr { min([lindex $a 1], [lindex $b 1]) }]
      if { $right > $left } {
        lappend common [list $left $right]
      }
    }
  }
  return $common
}

# lower-left corner of the free block nearest to x y whose rows, bottom first, take the given widths; all in
# database units, and "" when none lies within the limit
proc spares::find_spot { x y widths limit } {
  variable free
  variable core_bottom
  variable row_height
  variable site_width
  variable site_origin
  set width [tcl::mathfunc::max {*}$widths]
  set height [expr { [llength $widths] * $row_height }]
  set middle [expr { round(double($y - $core_bottom - $height / 2) / $row_height) }]
  set best ""
  for { set step 0 } { 1 } { incr step } {
    set row [expr { $middle + ($step % 2 ? ($step + 1) / 2 : -$step / 2) }]
    set bottom [expr { $core_bottom + $row * $row_height }]
    set dy [expr { abs($bottom + $height / 2.0 - $y) }]
    if { $dy > $limit + $row_height || ($best != "" && $dy > [lindex $best 2]) } {
      break
    }
    if { ![dict exists $free $bottom] } {
      continue
    }
    set common [dict get $free $bottom]
    for { set level 1 } { $level < [llength $widths] } { incr level } {
      set above [expr { $bottom + $level * $row_height }]
      set common [expr { [dict exists $free $above] ? [intersect $common [dict get $free $above]] : {} }]
    }
    foreach interval $common {
      lassign $interval left right
      if { $right - $left < $width } {
        continue
      }
      set start [expr { $site_origin + round(double($x - $width / 2 - $site_origin) / $site_width) * $site_width }]
      set start [expr { min(max($start, $left), $right - $width) }]
      set distance [expr { hypot($start + $width / 2.0 - $x, $dy) }]
      if { $distance <= $limit && ($best == "" || $distance < [lindex $best 2]) } {
        set best [list $start $bottom $distance]
      }
    }
  }
  return [lrange $best 0 1]
}

proc spares::occupy { spot widths } {
  variable free
  variable row_height
  lassign $spot left bottom
  foreach width $widths {
    dict set free $bottom [subtract [dict get $free $bottom] [list [list $left [expr { $left + $width }]]]]
    incr bottom $row_height
  }
}

# cells in a row from the left, lower-left corner at x y
proc spares::place_row { names x y } {
  variable orients
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr { 2 * $x - [$box xMin] }] [expr { 2 * $y - [$box yMin] }]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

proc spares::row_width { names } {
  set width 0
  foreach name $names {
    incr width [[[[ord::get_db_block] findInst $name] getMaster] getWidth]
  }
  return $width
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spares::core_bottom [$core yMin]
set first_row [lindex [$block getRows] 0]
set spares::row_height [[$first_row getSite] getHeight]
set spares::site_width [[$first_row getSite] getWidth]
set spares::site_origin [[$first_row getBBox] xMin]

# free row space: the rows that the taps left, less taps, endcaps and macros
set cuts {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $spares::row_height } {
    dict lappend cuts $y [list [$box xMin] [$box xMax]]
  }
}
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
  dict set spares::orients [$box yMin] [$row getOrient]
}
dict for { y intervals } $pieces {
  dict set spares::free $y [spares::subtract $intervals [expr { [dict exists $cuts $y] ? [dict get $cuts $y] : {} }]]
}

# a cluster is two rows, the flops below and the logic with its tie above
set first [format spare_%02d 0]
set flop_row [lmap name { flop_0 flop_1 } { string cat ${first}_ $name }]
set logic_row [lmap name { tie nand nor inv_0 inv_1 buf xor aoi } { string cat ${first}_ $name }]
set widths [list [spares::row_width $flop_row] [spares::row_width $logic_row]]
set half_width [expr { [tcl::mathfunc::max {*}$widths] / 2 }]

# the east strip in columns of about the pitch with clusters at the east pitch along them, the rest of the core on
# a grid as coarse as the reach of a cluster allows
# A cluster reaches three quarters of the mean side of its grid cell, a little more than half the diagonal. The
# floorplan check allows 0.8, which covers the points between the samples below.
set pitch [expr { round($::env(SPARE_PITCH_UM) * $units) }]
set strip_width [expr { round($::env(SPARE_EAST_STRIP_UM) * $units) }]
set strip_left [expr { [$core xMax] - $strip_width }]
set strip_columns [expr { max(1, round(double($strip_width) / $pitch)) }]
set east_pitch [expr { round($::env(SPARE_EAST_PITCH_UM) * $units) }]
set regions [list \
  [list $strip_left [$core xMax] [expr { double($strip_width) / $strip_columns }] $east_pitch] \
  [list [$core xMin] $strip_left $pitch $pitch]]
set region_reach [lmap region $regions {
  expr { 0.75 * sqrt(([lindex $region 2] ** 2 + [lindex $region 3] ** 2) / 2.0) }
}]

# standard-cell area, sampled every fourth row and micron
set spares::bucket [expr { 5 * $units }]
set spares::sample_x {}
set spares::sample_y {}
set spares::sample_reach {}
set spares::sample_buckets {}
dict for { y intervals } $pieces {
  if { ($y - [$core yMin]) / $spares::row_height % 4 != 0 } {
    continue
  }
  set middle [expr { $y + $spares::row_height / 2 }]
  set key_y [expr { $middle / $spares::bucket }]
  foreach interval $intervals {
    lassign $interval left right
    for { set x $left } { $x <= $right } { incr x $units } {
      dict lappend spares::sample_buckets "[expr { $x / $spares::bucket }],$key_y" [llength $spares::sample_x]
      lappend spares::sample_x $x
      lappend spares::sample_y $middle
      lappend spares::sample_reach [lindex $region_reach [expr { $strip_width > 0 && $x >= $strip_left ? 0 : 1 }]]
    }
  }
}
set spares::longest_reach [tcl::mathfunc::max {*}$region_reach]

# samples that a cluster centred at x y reaches
proc spares::reached { x y } {
  variable sample_x
  variable sample_y
  variable sample_reach
  variable sample_buckets
  variable bucket
  variable longest_reach
  set span [expr { int(ceil($longest_reach / $bucket)) }]
  set found {}
  for { set column [expr { $x / $bucket - $span }] } { $column <= $x / $bucket + $span } { incr column } {
    for { set line [expr { $y / $bucket - $span }] } { $line <= $y / $bucket + $span } { incr line } {
      if { ![dict exists $sample_buckets $column,$line] } {
        continue
      }
      foreach index [dict get $sample_buckets $column,$line] {
        set distance [expr { hypot([lindex $sample_x $index] - $x, [lindex $sample_y $index] - $y) }]
        if { $distance <= [lindex $sample_reach $index] } {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# grid points, each on the free spot nearest to it
set sites {}
foreach region $regions {
  lassign $region left right step_x step_y
  if { $right <= $left } {
    continue
  }
  if { $left == $strip_left } {
    set columns $strip_columns
    set lines [expr { max(1, round(double([$core dy]) / $east_pitch)) }]
  } else {
    set reach [lindex $region_reach 1]
    set lines [expr { int(ceil([$core dy] / ($reach * sqrt(2)))) }]
    set columns [expr { int(ceil(($right - $left) / sqrt(4 * $reach ** 2 - ([$core dy] / double($lines)) ** 2))) }]
  }
  set spacing [expr { min($step_x, $step_y) }]
  for { set line 0 } { $line < $lines } { incr line } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { $left + round(($column + 0.5) * ($right - $left) / $columns) }]
      set y [expr { [$core yMin] + round(($line + 0.5) * [$core dy] / $lines) }]

      # a point on a macro or its halo is left to the clusters that close gaps, because moved out it would crowd
      # the channel beside it
      set row [expr { [$core yMin] + ($y - [$core yMin]) / $spares::row_height * $spares::row_height }]
      set in_rows 0
      foreach interval [expr { [dict exists $pieces $row] ? [dict get $pieces $row] : {} }] {
        if { $x >= [lindex $interval 0] && $x < [lindex $interval 1] } {
          set in_rows 1
        }
      }
      set spot [expr { $in_rows ? [spares::find_spot $x $y $widths [expr { $spacing / 4 }]] : "" }]
      if { $spot == "" } {
        continue
      }
      lassign $spot spot_x spot_y
      set centre [list [expr { $spot_x + $half_width }] [expr { $spot_y + $spares::row_height }]]
      set crowded 0
      foreach site $sites {
        if { hypot([lindex $site 2] - [lindex $centre 0], [lindex $site 3] - [lindex $centre 1]) < $spacing / 2 } {
          set crowded 1
          break
        }
      }
      if { !$crowded } {
        lappend sites [list {*}$spot {*}$centre]
        spares::occupy $spot $widths
      }
    }
  }
}
set seeded [llength $sites]

# clusters that reach each sample
set cover [lrepeat [llength $spares::sample_x] 0]
foreach site $sites {
  foreach index [spares::reached [lindex $site 2] [lindex $site 3]] {
    lset cover $index [expr { [lindex $cover $index] + 1 }]
  }
}

# further clusters where the grid left samples out of reach, from the south, each one reaching the lowest such
# sample and as many others as it can
# A cluster that also reaches the samples beside the lowest one is preferred, because one that reaches further
# north along a channel edge leaves a sliver on the other edge for a cluster of its own.
set lattice [expr { 2 * $units }]
set added 0
while { 1 } {
  set lowest ""
  foreach covered $cover x $spares::sample_x y $spares::sample_y reach $spares::sample_reach {
    if { $covered > 0 } {
      continue
    }
    if { $lowest == "" || $y < [lindex $lowest 1] || ($y == [lindex $lowest 1] && $x < [lindex $lowest 0]) } {
      set lowest [list $x $y $reach]
    }
  }
  if { $lowest == "" } {
    break
  }
  lassign $lowest x y reach
  set beside {}
  foreach covered $cover sample_x $spares::sample_x sample_y $spares::sample_y {
    if { $covered == 0 && $sample_y == $y && abs($sample_x - $x) <= $reach } {
      lappend beside $sample_x
    }
  }
  set best ""
  set best_gain 0
  set best_beside 0
  set tried {}
  for { set column [expr { int(($x - $reach) / $lattice) }] } { $column * $lattice <= $x + $reach } { incr column } {
    for { set line [expr { int(($y - $reach) / $lattice) }] } { $line * $lattice <= $y + $reach } { incr line } {
      set spot [spares::find_spot [expr { $column * $lattice }] [expr { $line * $lattice }] $widths $lattice]
      if { $spot == "" || [dict exists $tried $spot] } {
        continue
      }
      dict set tried $spot 1
      lassign $spot spot_x spot_y
      set centre_x [expr { $spot_x + $half_width }]
      set centre_y [expr { $spot_y + $spares::row_height }]
      if { hypot($centre_x - $x, $centre_y - $y) > $reach } {
        continue
      }
      set gain 0
      foreach index [spares::reached $centre_x $centre_y] {
        if { [lindex $cover $index] == 0 } {
          incr gain
        }
      }
      set all_beside 1
      foreach sample_x $beside {
        if { hypot($centre_x - $sample_x, $centre_y - $y) > $reach } {
          set all_beside 0
          break
        }
      }
      if { $all_beside > $best_beside || ($all_beside == $best_beside && $gain > $best_gain) } {
        set best_gain $gain
        set best_beside $all_beside
        set best [list $spot_x $spot_y $centre_x $centre_y]
      }
    }
  }
  if { $best == "" || $added >= 200 } {
    error [format "spares: no room for a cluster that reaches %.1f %.1f um" \
      [expr { double($x) / $units }] [expr { double($y) / $units }]]
  }
  lappend sites $best
  spares::occupy [lrange $best 0 1] $widths
  foreach index [spares::reached [lindex $best 2] [lindex $best 3]] {
    lset cover $index [expr { [lindex $cover $index] + 1 }]
  }
  incr added
}

# a cluster that reaches no sample of its own is dropped, those that reach fewest first
set ranked [lsort -integer -index 1 [lmap site $sites {
  set reached [spares::reached [lindex $site 2] [lindex $site 3]]
  list $site [llength $reached] $reached
}]]
set sites {}
set dropped 0
foreach entry $ranked {
  lassign $entry site size reached
  set needed 0
  foreach index $reached {
    if { [lindex $cover $index] < 2 } {
      set needed 1
      break
    }
  }
  if { $needed } {
    lappend sites $site
    continue
  }
  foreach index $reached {
    lset cover $index [expr { [lindex $cover $index] - 1 }]
  }
  incr dropped
}

set count $::env(SPARE_CLUSTERS)
if { [llength $sites] != $count } {
  error "spares: this floorplan takes [llength $sites] clusters at the pitches set ($seeded on the grids, $added\
    added and $dropped dropped), but SPARE_CLUSTERS is $count"
}

# cluster 0, beside the clock gate, takes the site nearest the middle of all, the rest go south to north
set middle_x [expr { [tcl::mathop::+ {*}[lmap site $sites { lindex $site 2 }]] / double($count) }]
set middle_y [expr { [tcl::mathop::+ {*}[lmap site $sites { lindex $site 3 }]] / double($count) }]
set central [lindex [lsort -real -index 4 [lmap site $sites {
  list {*}$site [expr { hypot([lindex $site 2] - $middle_x, [lindex $site 3] - $middle_y) }]
}]] 0]
set others [lsearch -all -inline -not -exact $sites [lrange $central 0 3]]
set ordered [concat [list [lrange $central 0 3]] [lsort -integer -index 1 [lsort -integer -index 0 $others]]]

set cluster 0
foreach site $ordered {
  lassign $site x y
  set prefix [format spare_%02d $cluster]
  spares::place_row [lmap name { flop_0 flop_1 } { string cat ${prefix}_ $name }] $x $y
  spares::place_row [lmap name { tie nand nor inv_0 inv_1 buf xor aoi } { string cat ${prefix}_ $name }] $x \
    [expr { $y + $spares::row_height }]
  incr cluster
}

set gate_width [spares::row_width { spare_clock_gate spare_clock_tie }]
lassign [lindex $ordered 0] x y centre_x centre_y
set spot [spares::find_spot $centre_x $centre_y [list $gate_width] [expr { 10 * $units }]]
if { $spot == "" } {
  error "spares: no room for the clock gate within 10 um of cluster 0"
}
spares::place_row { spare_clock_gate spare_clock_tie } {*}$spot

set farthest {0 0}
foreach x $spares::sample_x y $spares::sample_y {
  set nearest Inf
  foreach site $sites {
    set nearest [expr { min($nearest, hypot([lindex $site 2] - $x, [lindex $site 3] - $y)) }]
  }
  set in_strip [expr { $strip_width > 0 && $x >= $strip_left }]
  lset farthest $in_strip [expr { max([lindex $farthest $in_strip], $nearest / $units) }]
}
puts [format "spares: %d clusters (%d on the grids, %d added, %d dropped), pitch %.1f um, %.1f um along the %.1f um\
  east strip" $count $seeded $added $dropped {*}[lmap length [list $pitch $east_pitch $strip_width] {
    expr { double($length) / $units }
  }]]
puts [format "spares: farthest point %.2f um from a cluster, %.2f um in the east strip" {*}$farthest]
