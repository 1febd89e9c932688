set db [ord::get_db]
set block [ord::get_db_block]

# cells of one cluster, by name within the cluster
# The flops are created plain, so that the scan swap after this script gives them their scan twin and scan_en.
set cluster_cells {
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  xor XOR2x2_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  flop_0 DFFHQNx1_ASAP7_75t_L
  flop_1 DFFHQNx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]

set core_clock [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# one clock gate for every spare flop, closed in func and open in shift
set spare_clock [odb::dbNet_create $block spare_clock]
$spare_clock setSigType CLOCK
set gate [odb::dbInst_create $block $gate_master spare_clock_gate]
[$gate findITerm CLK] connect $core_clock
[$gate findITerm SE] connect $scan_enable
[$gate findITerm GCLK] connect $spare_clock

# clusters, each with every input on its own tie cell and every logic output open
set count $::env(SPARE_CLUSTERS)
if { $count < 1 } {
  error "spares: SPARE_CLUSTERS is $count"
}
for { set cluster 0 } { $cluster < $count } { incr cluster } {
  set prefix [format spare_%02d $cluster]
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm L] connect $low
  foreach { name master_name } $cluster_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in { POWER GROUND } } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $pin == "CLK" } {
        $iterm connect $spare_clock
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
  }
}

# The gate's functional enable is tied high, so the spare flops are clocked endpoints whose D is constant in func.
# With the enable tied low the timer stops the clock at the gate in both modes, and the scan inputs behind the
# spare flops are then timed in neither.
set high [odb::dbNet_create $block spare_clock_high]
set clock_tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] spare_clock_tie]
[$clock_tie findITerm H] connect $high
[$gate findITerm ENA] connect $high
puts "spares: $count clusters of [expr { [llength $cluster_cells] / 2 + 1 }] cells, one clock gate"
