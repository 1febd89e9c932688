set platform $::env(FLOW_HOME)/platforms/asap7
set macros { fakeram_256x64 fakeram7_256x32 }

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# libraries of the corners named, each model's session with one only
if { [info exists ::env(VIEWS_CORNER)] } {
  set corners [string toupper $::env(VIEWS_CORNER)]
  foreach corner $corners {
    if { $corner ni { SS FF } } {
      error "views: corner $corner is neither SS nor FF"
    }
  }
  set options {}
  if { [llength $corners] > 1 } {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    if { [llength $corners] > 1 } {
      set options [list -corner [string tolower $corner]]
    }
    foreach vt { LVT RVT SLVT } {
      foreach group { AO INVBUF OA SIMPLE SEQ } {
        read_liberty {*}$options [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
      }
    }
    foreach macro $macros {
      read_liberty {*}$options $platform/lib/NLDM/$macro.lib
    }
  }
}

read_def $::env(VIEWS_DEF)
