synth-3: reset pins relaxed the whole core clock
================================================

After an update of the register port, synthesis reported that the core clock was out of reach by 468 ps and
built the whole design for what it took to be reachable. The netlist came out 4,100 cells smaller than synth-2,
and paths that had met 709 ps before, such as the DFT's (``u_combiner.u_dft.half_q`` to ``x_q``), now arrived
at 1,137 ps.

The cause was the estimate's treatment of the reset pins. The constraints bound ``rst_core_n`` and ``rst_cfg_n``
by a maximum delay of 709 ps and give them no input delay, because they are asynchronous. The estimate started
such a path at an unrelated clock edge (3,248 ps for ``rst_cfg_n``) and found it 295 ps late into
``u_cfg_port.host_state``, while the path report of the same netlist gave that path 406 ps of slack. One
hopeless path is enough to relax every clock, so the core paths were built slow.

One change to the constraints and one to synthesis alone were tried on the same RTL.

.. list-table::
   :header-rows: 1

   * - reset pins
     - cells
     - estimated slack (ps)
   * - bounded by 709 ps, clock latency ignored (synth-3)
     - 52,534
     - -468
   * - bounded by 709 ps, clock latency counted
     - 53,700
     - -146
   * - untimed in synthesis only (synth-4)
     - 56,937
     - +18

The shared constraints keep the bound, which the layout flow and sign-off need. Synthesis alone now adds a false
path from both reset pins after it reads them, because they pass only the bypass mux and an OR gate before
their first registers. The bound is still checked in the layout flow and at sign-off, and the early sign-off
run on synth-6 passed the constrained and exceptions checks with it.
