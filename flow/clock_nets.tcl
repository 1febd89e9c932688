proc is_tree_cell { cell_name } {
  return [regexp {^(BUF|CKINV|INV|HB)} $cell_name]
}

# register and SRAM clock pins whose net is driven by a port or a clock gate rather than a tree cell
proc bare_leaf_nets { } {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set bare 1
    foreach driver $drivers {
      if { [is_tree_cell [get_property [get_cells -of_objects $driver] ref_name]] } {
        set bare 0
      }
    }
    if { $bare } {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}

proc buffer_bare_leaves { } {
  set count 0
  foreach name [bare_leaf_nets] {
    insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_SL \
      -buffer_name clock_leaf_buffer -net_name clock_leaf_net
    incr count
  }
  puts "clock nets: $count bare leaf nets buffered"
}
