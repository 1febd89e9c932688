# spare cells of release 3.0, for the project's own timing scripts
# The timer passes no rising edge through a clock gate whose enable is held at 1, which the spare gates' tied
# enable is, so the spare flops would have no clock arrival. The enable is taken as unknown, as for every other
# gate. The sign-off command times such gates itself and reads release 1.2's constraints alone.
set_logic_dc [get_pins spare_clock_gate*/ENA]
