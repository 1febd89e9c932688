tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# every row piece must hold a tap, since cells in a bare piece have no well tie
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TAP_CELL_NAME) } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set tapped 1
        break
      }
    }
  }
  if { !$tapped } {
    incr bare
    puts "tap: row [$row getName] from [$box xMin] to [$box xMax] has no tap"
  }
}
puts "tap: [llength [$block getRows]] rows, $bare without a tap"
