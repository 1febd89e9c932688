set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { double([$die xMin]) / $units }]
set die_bottom [expr { double([$die yMin]) / $units }]
set die_right [expr { double([$die xMax]) / $units }]
set die_top [expr { double([$die yMax]) / $units }]

proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# spread ports evenly from one point of an edge to another
proc place_edge_pins { names edge from to } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [expr { double([$die xMin]) / $units }]
  set bottom [expr { double([$die yMin]) / $units }]
  set right [expr { double([$die xMax]) / $units }]
  set top [expr { double([$die yMax]) / $units }]
  set count [llength $names]
  set step [expr { $count > 1 ? ($to - $from) / ($count - 1.0) : 0.0 }]
  set layer [expr { $edge in {top bottom} ? "M5" : "M4" }]
  set index 0
  foreach name $names {
    set along [expr { $from + $index * $step }]
    switch $edge {
      top { set location [list $along $top] }
      bottom { set location [list $along $bottom] }
      left { set location [list $left $along] }
      right { set location [list $right $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# capture stream on the north edge, over the logic between the capture buffer and the partial banks
# The macros are placed after the pins, so the span follows from the macro sizes and the floorplan's settings.
set db [ord::get_db]
set bank_width [expr { double([[$db findMaster fakeram_256x64] getWidth]) / [$block getDbUnitsPerMicron] }]
set small_width [expr { double([[$db findMaster fakeram7_256x32] getWidth]) / [$block getDbUnitsPerMicron] }]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / [$block getDbUnitsPerMicron] }]
set core_right [expr { double([$core xMax]) / [$block getDbUnitsPerMicron] }]
set channel $::env(MACRO_CHANNEL_UM)
set capture_from [expr { $core_left + 3 * $channel + 5 * $bank_width + 1.5 }]
set capture_to [expr { $core_right - $::env(EAST_STRIP_UM) - 2 * $small_width - $channel - 1.5 }]
set capture_ports [ports_matching {cap_tvalid cap_tlast cap_tdata*}]
place_edge_pins $capture_ports top $capture_from $capture_to

# result link north of the register port on the east edge
set height [expr { $die_top - $die_bottom }]
set result_ports [ports_matching {res_valid res_last res_ready res_data*}]
place_edge_pins [lreverse $result_ports] right [expr { $die_bottom + 0.57 * $height }] \
  [expr { $die_top - 0.03 * $height }]
set register_ports [ports_matching {clk_cfg rst_cfg_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata*}]
place_edge_pins [lreverse $register_ports] right [expr { $die_bottom + 0.03 * $height }] \
  [expr { $die_bottom + 0.53 * $height }]

# scan and test ports on the west edge, over the channel west of the capture banks
set scan_ports {}
foreach index [lsort -integer [lmap name [ports_matching scan_in*] { regsub {.*\[(\d+)\]} $name {\1} }]] {
  lappend scan_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
set middle [expr { [llength $scan_ports] / 2 }]
set scan_ports [linsert $scan_ports $middle scan_en test_mode]
place_edge_pins $scan_ports left [expr { $die_bottom + 0.38 * $height }] \
  [expr { $die_bottom + 0.94 * $height }]

# core clock and reset at the southwest corner, on the south edge just east of the replica bank, so that the trunk
# runs straight east
place_edge_pins {clk_core rst_core_n} bottom [expr { $die_left + 11.5 }] [expr { $die_left + 14.5 }]

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "ports without a place: $unplaced"
}
