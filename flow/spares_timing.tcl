# The spare clock gates hold their functional enable low through a tie cell, and the timer then stops the clock
# at the gate, so the spare flops and the scan inputs after them would go untimed. The enable is taken as
# unknown, as it is for every other gate, so that the spare flops are timed as clocked endpoints.
set spare_enables [get_pins -quiet spare_clock_gate*/ENA]
if { [llength $spare_enables] > 0 } {
  set_logic_dc $spare_enables
}
puts "spares: [llength $spare_enables] spare clock-gate enables taken as unknown by the timer"
