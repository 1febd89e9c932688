source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root == "" } {
    error "scan stitch: no clock port reaches [$inst getName]"
  }
  dict lappend domains $root $inst
}

# chain numbers of each domain, from entries such as "clk_core 0-14 clk_cfg 15"
set chains_of {}
foreach { domain range } $::env(SCAN_DOMAIN_CHAINS) {
  lassign [split $range -] first last
  if { $last == "" } {
    set last $first
  }
  for { set chain $first } { $chain <= $last } { incr chain } {
    dict lappend chains_of $domain $chain
  }
}
foreach domain [lsort -unique [concat [dict keys $domains] [dict keys $chains_of]]] {
  if { ![dict exists $chains_of $domain] || ![dict exists $domains $domain] } {
    error "scan stitch: domain $domain has flops but no chains, or chains but no flops"
  }
}

proc location_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set test_mode [port_net test_mode]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [[ord::get_db_block] getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

# cut each domain into horizontal bands of equal count, one chain to a band
dict for { domain flops } $domains {
  set chains [dict get $chains_of $domain]
  set by_y [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[location_of $inst] }]]
  set count [llength $by_y]
  set band_count [llength $chains]
  for { set band 0 } { $band < $band_count } { incr band } {
    set first [expr { $band * $count / $band_count }]
    set last [expr { ($band + 1) * $count / $band_count - 1 }]
    set members [lrange $by_y $first $last]

    # east along the lower half, back west along the upper half, so the chain starts and ends near the west edge
    set half [expr { [llength $members] / 2 }]
    set outward [lsort -integer -index 1 [lrange $members 0 [expr { $half - 1 }]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order [lmap entry [concat $outward $inward] { lindex $entry 0 }]

    # a flop that receives a crossing, such as a synchronizer's first stage, never ends a chain
    for { set end_index [expr { [llength $order] - 1 }] } { $end_index > 0 } { incr end_index -1 } {
      if { ![is_crossing_receiver [lindex $order $end_index]] } {
        break
      }
    }
    set order [concat [lreplace $order $end_index $end_index] [list [lindex $order $end_index]]]

    set chain [lindex $chains $band]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] != "NULL" } {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out is held low outside test mode
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if { $old_net != "NULL" } {
      $scan_out disconnect
      set iterms [$old_net getITerms]
      if { [llength [$old_net getBTerms]] == 0 && [llength $iterms] <= 1 } {
        if { [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] } {
          odb::dbInst_destroy [[lindex $iterms 0] getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    # names without brackets, because the DEF and the SPEF escape a bracket in a scalar name differently
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $scan_out connect $out_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $gated_net
    lassign [location_of [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # a buffer at the port, as at every other output
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [expr { max([$pin_box xMin], [$core xMin]) }] [$pin_box yMin]
    $buffer setPlacementStatus PLACED

    puts $report [format "chain %2d %-10s %5d flops  first %s  last %s" $chain $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report

global_connect
puts "scan stitch: [dict size $domains] clock domains, [llength [concat {*}[dict values $chains_of]]] chains"
