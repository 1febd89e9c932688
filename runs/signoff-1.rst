signoff-1: first whole sign-off run
===================================

The first whole run of the sign-off command read the routed database of the frozen netlist before the fixes
below (``signoff run signoff/ivanhoe_tre.toml -j 10``, 17 minutes). Lock, rebuilt, placement, size, design,
grid, LVS, slack, corners, macros, exceptions, clocks, sdc, routing, bench, DRC, mutants and goals passed, with
``setup_slack_ns=0.050141`` and ``hold_slack_ns=0.00546`` over every mode and corner. The failures had four
causes::

    ERROR equiv        ... final.v:225152: ERROR: Cannot add cell `\clock_htree_e' because a signal with the
                       same name was already created
    FAIL  parasitics   fail SS: 60 of 70353 loaded nets have no or partial parasitics (unrouted or open?):
                       scan_out_net[0], scan_out_net[10], ...
    FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  constrained  fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...

.. list-table::
   :header-rows: 1

   * - cause
     - checks
     - fix
   * - each hand-placed clock buffer and its output net had one name, which the netlist reader refuses
     - equiv, rtl, structure, crossings, power, ir, gatesim
     - the nets are named with ``_out``
   * - the scan-out gates and nets had bracketed scalar names, which the DEF and the SPEF escape differently
     - parasitics
     - names without brackets
   * - the scan-out gates drove the ports directly
     - electrical
     - a buffer at each scan-out port
   * - ``scan_in`` had no input delay in ``func``, where it still reaches the first scan inputs
     - constrained
     - the same fifth of the period as in the flow

Coverage failed as well, on a testbench run that was being extended at the same time, and record had no row
yet.
