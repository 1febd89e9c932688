namespace eval spares {}

proc spares::instances { { pattern * } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] && [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# nets with spares at every end, such as the ties
proc spares::own_nets { } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if { [llength $iterms] == 0 || [llength [$net getBTerms]] > 0 || [$net isSpecial] } {
      continue
    }
    set own 1
    foreach iterm $iterms {
      if { ![string match spare_* [[$iterm getInst] getName]] } {
        set own 0
        break
      }
    }
    if { $own } {
      lappend found $net
    }
  }
  return $found
}

# nets from the spare clock gates down to the spare flops, through the tree cells between
proc spares::clock_nets { } {
  set found {}
  set pending [lmap gate [instances ICG*] { [$gate findITerm GCLK] getNet }]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net == "NULL" || $net in $found } {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc spares::cells_of { insts } {
  return [get_cells [lmap inst $insts { string map {[ \\[ ] \\]} [$inst getName] }]]
}

proc spares::nets_of { nets } {
  return [get_nets [lmap net $nets { string map {[ \\[ ] \\]} [$net getName] }]]
}

# every spare cell and every net of their own, kept from buffer removal, sizing and repair
proc spares::hold { { more_nets {} } } {
  set insts [instances]
  set nets [lsort -unique [concat [own_nets] $more_nets]]
  set_dont_touch [cells_of $insts]
  set_dont_touch [nets_of $nets]
  puts "spares: [llength $insts] cells and [llength $nets] nets dont_touch"
}

proc spares::release { insts nets } {
  if { [llength $insts] > 0 } {
    unset_dont_touch [cells_of $insts]
  }
  if { [llength $nets] > 0 } {
    unset_dont_touch [nets_of $nets]
  }
  puts "spares: [llength $insts] cells and [llength $nets] nets released"
}

proc spares::check_supply { } {
  set bare {}
  foreach inst [instances] {
    foreach { pin type } { VDD POWER VSS GROUND } {
      set iterm [$inst findITerm $pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != $type } {
        lappend bare "[$inst getName]/$pin"
      }
    }
  }
  if { [llength $bare] > 0 } {
    error "spares: [llength $bare] supply pins without their net: [lrange $bare 0 4]"
  }
  puts "spares: [llength [instances]] cells on VDD and VSS"
}

# The tree builder moves clock pins between nets and refuses a dont_touch cell or net (ODB-0370), so the spare
# flops, their gates and the gates' clock and enable nets are released before the tree and held again after it.
# The tree script also moves each gate to the middle of its flops, which a FIRM cell refuses (ODB-0359).
proc spares::release_clocks { } {
  set gates [instances ICG*]
  set nets [concat [clock_nets] [lmap gate $gates { [$gate findITerm ENA] getNet }]]
  release [concat [instances SDFH*] $gates] [lsort -unique $nets]
  foreach gate $gates {
    $gate setPlacementStatus PLACED
  }
}

proc spares::restore_clocks { } {
  # each copy of the gate gets a tie of its own beside it, rather than a wire to the first gate's tie
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
  set high [$block findNet spare_clock_high]
  foreach gate [instances ICG*] {
    set enable [$gate findITerm ENA]
    if { [$gate getName] == "spare_clock_gate" || [$enable getNet] != $high } {
      continue
    }
    set suffix [string range [$gate getName] [string length spare_clock_gate] end]
    set net [odb::dbNet_create $block spare_clock_high$suffix]
    set tie [odb::dbInst_create $block $tie_master spare_clock_tie$suffix]
    [$tie findITerm H] connect $net
    unset_dont_touch [nets_of [list $high]]
    $enable disconnect
    $enable connect $net
    lassign [$gate getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }

  # a spare gate that drives its flops without a tree between gets a leaf buffer, as every other bare leaf does
  set buffered 0
  foreach gate [instances ICG*] {
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        insert_buffer -net [nets_of [list $net]] -buffer_cell BUFx4_ASAP7_75t_SL \
          -buffer_name clock_leaf_buffer -net_name clock_leaf_net
        incr buffered
        break
      }
    }
  }

  puts "spares: [llength [instances ICG*]] clock gates, $buffered bare spare clock nets buffered"
  hold [clock_nets]
}
