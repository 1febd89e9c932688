# spare cells of release 3.0
# Each spare clock gate holds its functional enable low through a tie cell, so the timer would stop the clock at
# the gate and leave the spare flops and the scan inputs after them untimed. The enable is taken as unknown, as
# for every other gate, and the spare flops are timed as clocked endpoints whose data input is constant.
set_logic_dc [get_pins spare_clock_gate*/ENA]
