# Every data input drives its logic through one buffer at the port. The timing-driven placer rebuffers some port
# nets after the flow's port buffers are in, and on release 3.0's floorplan it hung the two reset-synchronizer
# flops of rst_cfg_n straight on the port, so a port net with any load other than a buffer gets a buffer of its
# own here.
set db [ord::get_db]
set block [ord::get_db_block]
set port_buffer [$db findMaster BUFx3_ASAP7_75t_SL]
set inserted {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$bterm getName] in { clk_core clk_cfg } ||
       [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set loads [$net getITerms]
  set unbuffered 0
  set held 0
  foreach iterm $loads {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set unbuffered 1
    }
    if { [[$iterm getInst] isDoNotTouch] } {
      set held 1
    }
  }
  # a scan input whose chain starts on a held spare flop keeps its direct wire, as the flow's port buffering left it
  if { !$unbuffered || $held } {
    continue
  }
  # names without brackets, which parasitics files would read as a bus bit
  set name [string map { [ _ ] {} } [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  set buffered [odb::dbNet_create $block "port_buffer_${name}_out"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  # held, because timing repair would otherwise take the buffer out again as one that only adds delay
  $buffer setDoNotTouch 1
  lappend inserted [$bterm getName]
}
puts "port buffers: [llength $inserted] inputs buffered again ($inserted)"
if { [llength $inserted] > 0 } {
  detailed_placement
  check_placement -verbose
}
