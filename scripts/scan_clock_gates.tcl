set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(SCAN_DEF)

set block [ord::get_db_block]

# source of a net back through buffers and inverters, with the number of inversions on the way
proc enable_source { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return [list none "" $inversions]
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^(BUF|HB|INV|CKINV)} [$master getName]] } {
      return [list cell [$master getName] $inversions]
    }
    if { [string match *INV* [$master getName]] } {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list none "" $inversions]
}

set gates 0
set inferred 0
set failures 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  incr gates
  if { [string match clockgate* [$inst getName]] } {
    incr inferred
  }
  lassign [enable_source [[$inst findITerm SE] getNet]] kind name inversions
  if { $kind != "port" || $name != "scan_en" || $inversions % 2 } {
    puts [format "FAIL  %s SE from %s %s, %d inversions" [$inst getName] $kind $name $inversions]
    incr failures
  }
}

puts "$gates clock gates ($inferred inferred by synthesis), $failures with SE not on scan_en"
if { $gates == 0 } {
  puts "FAIL  no clock gates found"
  incr failures
}
exit [expr { $failures > 0 }]
