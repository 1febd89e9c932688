# The timer passes no rising edge through a clock gate whose enable is held at 1, which the spare gates' tied
# enable is, so the flow would leave the spare flops and the scan inputs after them untimed and unrepaired. The
# enable is taken as unknown here, as for every other gate. The sign-off command times such gates itself.
set spare_enables [get_pins -quiet spare_clock_gate*/ENA]
if { [llength $spare_enables] > 0 } {
  set_logic_dc $spare_enables
}
puts "spares: [llength $spare_enables] spare clock-gate enables taken as unknown by the timer"
