# scan twin of a plain rising-edge flop, or "" when it has none
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt] } {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

# output pin that drives a net, or "" when nothing does
proc net_driver { net } {
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop { master_name } {
  return [regexp {^SDFHx[1-4]_ASAP7_75t_} $master_name]
}

# clock port that reaches a pin through buffers, inverters and clock gates
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach name { CLK A } {
      set term [$inst findITerm $name]
      if { $term != "NULL" } {
        set next $term
        break
      }
    }
    if { $next == "" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

# clock ports of the flops that feed a net within a few levels of logic, buffers not counted
proc fanin_clocks { net depth } {
  set clocks {}
  if { $net == "NULL" } {
    return $clocks
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    set buffer [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
    if { $clock_pin != "NULL" && [[$inst getMaster] isSequential] } {
      lappend clocks [clock_root $clock_pin]
    } elseif { $depth > 0 || $buffer } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend clocks {*}[fanin_clocks [$input getNet] [expr { $buffer ? $depth : $depth - 1 }]]
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

# a flop that takes data from another clock domain, such as a synchronizer's first stage
proc is_crossing_receiver { inst } {
  set own [clock_root [$inst findITerm CLK]]
  foreach clock [fanin_clocks [[$inst findITerm D] getNet] 3] {
    if { $clock != $own } {
      return 1
    }
  }
  return 0
}
