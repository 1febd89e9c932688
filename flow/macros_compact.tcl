set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $units }]
set core_bottom [expr { double([$core yMin]) / $units }]
set core_right [expr { double([$core xMax]) / $units }]
set core_top [expr { double([$core yMax]) / $units }]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# lower-left corner of the outline at x y, fixed in place
proc place_bank { inst x y orientation } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr { round($x * $units) }]
  set y [expr { round($y * $units) }]
  $inst setOrient $orientation
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr { 2 * $x - [$box xMin] }] [expr { 2 * $y - [$box yMin] }]
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %-3s at %.3f %.3f" [$inst getName] $orientation \
    [expr { double($x) / $units }] [expr { double($y) / $units }]]
}

proc size_of { inst } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr { double([$master getWidth]) / $units }] [expr { double([$master getHeight]) / $units }]]
}

# macro x on the site grid and y on the M4 track pitch, so that every pin lies on a track
proc on_site { x } {
  return [expr { round($x / 0.054) * 0.054 }]
}

proc on_track { y } {
  return [expr { floor($y / 0.048 + 1e-6) * 0.048 }]
}

set capture_banks [macros_of fakeram_256x64]
set small_banks [macros_of fakeram7_256x32]
if { [llength $capture_banks] != 10 || [llength $small_banks] != 5 } {
  error "expected ten capture banks and five 256x32 banks, found [llength $capture_banks] and [llength $small_banks]"
}
set front [lindex [split [[lindex $capture_banks 0] getName] .] 0]
set replica {}
set combiner_banks {}
foreach inst $small_banks {
  if { [lindex [split [$inst getName] .] 0] == $front } {
    lappend replica $inst
  } else {
    lappend combiner_banks $inst
  }
}
if { [llength $replica] != 1 } {
  error "no single replica bank under $front"
}
set replica [lindex $replica 0]
lassign [size_of [lindex $capture_banks 0]] bank_width bank_height
lassign [size_of $replica] small_width small_height

# capture buffer in the northwest, five columns of two banks against the north edge
# A channel along the west edge takes the pins of the first column and the scan ports, which would otherwise stand
# over a bank. Columns then pair back to back, and each pair of pin sides shares one channel.
set channel $::env(MACRO_CHANNEL_UM)
set stack_gap 0.288
set upper_y [on_track [expr { $core_top - $bank_height }]]
set lower_y [expr { $upper_y - $bank_height - $stack_gap }]
set column_x [list [on_site [expr { $core_left + $channel }]]]
lappend column_x [expr { [lindex $column_x 0] + $bank_width }]
lappend column_x [on_site [expr { [lindex $column_x 1] + $bank_width + $channel }]]
lappend column_x [expr { [lindex $column_x 2] + $bank_width }]
lappend column_x [on_site [expr { [lindex $column_x 3] + $bank_width + $channel }]]
set column_orientation { R0 MY R0 MY R0 }
set bank_index 0
foreach inst $capture_banks {
  set column [expr { $bank_index / 2 }]
  set y [expr { $bank_index % 2 == 0 ? $upper_y : $lower_y }]
  place_bank $inst [lindex $column_x $column] $y [lindex $column_orientation $column]
  incr bank_index
}
set capture_right [expr { [lindex $column_x 4] + $bank_width }]
set capture_bottom $lower_y

# replica at the west end of the lane band below the capture buffer, back to the west edge, pins east towards every
# lane, and under the west channel, whose rows continue above it
set replica_x [on_site $core_left]
set replica_y [on_track $core_bottom]
if { $replica_y < $core_bottom } {
  set replica_y [expr { $replica_y + 0.048 }]
}
place_bank $replica $replica_x $replica_y MY

# combiner banks in the northeast: partial banks west (MY), score banks east (R0), pins facing a shared channel
set east_strip $::env(EAST_STRIP_UM)
set score_x [on_site [expr { $core_right - $east_strip - $small_width }]]
set partial_x [on_site [expr { $score_x - $channel - $small_width }]]
set combiner_upper_y [on_track [expr { $core_top - $small_height }]]
set combiner_lower_y [expr { $combiner_upper_y - $small_height - $stack_gap }]
set partial_banks [lsearch -all -inline -not -glob [lmap inst $combiner_banks { $inst getName }] *score*]
set score_banks [lsearch -all -inline -glob [lmap inst $combiner_banks { $inst getName }] *score*]
if { [llength $partial_banks] != 2 || [llength $score_banks] != 2 } {
  error "expected two partial and two score banks, found $partial_banks and $score_banks"
}
foreach name [concat $partial_banks $score_banks] x [list $partial_x $partial_x $score_x $score_x] \
  y [list $combiner_upper_y $combiner_lower_y $combiner_upper_y $combiner_lower_y] \
  orientation { MY MY R0 R0 } {
  place_bank [$block findInst $name] $x $y $orientation
}
puts [format "macros: capture buffer %.2f to %.2f um, lane band below %.2f um, combiner %.2f to %.2f um" \
  $core_left $capture_right $capture_bottom $partial_x [expr { $score_x + $small_width }]]
