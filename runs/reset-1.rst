reset-1: a core reset pulse that no clock edge samples
======================================================

The ``reset_pulse`` run was added to cover control mutant 91, which sets the partial store's read valid during
its reset. It pulls ``rst_core_n`` low for three quarters of a ``clk_core`` cycle between two rising edges,
during a partial drain of ``small``, and raises a ``START`` on the next ``clk_cfg`` edge. Its last pulse falls
while nine beats wait in the result FIFO. On the frozen RTL (synth-8) that last pulse failed::

    BENCH FAIL: res_valid high after the core reset fell

Cause
-----

The two-stage synchronizer is set asynchronously by the pin and releases its output at the second edge after
the pin rises. The reset tree samples that output, and its last stage rises only at the third edge. With a pulse
that no edge samples low, the synchronizer output therefore fell one edge before the last tree stage rose. The
port stages were held by the OR of these two signals alone, so they left reset for one edge, and the result
output stage loaded a waiting FIFO beat three edges after the fall. A trace of the RTL, not kept, showed:

.. list-table::
   :header-rows: 1

   * - cycle
     - synchronizer
     - last tree stage
     - port reset
     - ``res_valid``
   * - f
     - 1
     - 0
     - 1
     - 1
   * - f + 1
     - 1
     - 0
     - 1
     - 0
   * - f + 2
     - 0
     - 0
     - 0
     - 0
   * - f + 3
     - 0
     - 1
     - 1
     - 1

The same gap existed in the ``clk_cfg`` tree, where it could reach the request stage of the register port.

Fix
---

Each port stage is now held in reset by the synchronizer output and every stage of its own tree branch (root,
branch and leaf), so the port reset has no gap for any pulse width. A reset long enough to be sampled behaves
as before. The interface document and design-review finding R17 were updated.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before (synth-8)
     - after (synth-9)
   * - bench, 12 runs
     - ``reset_pulse`` fails
     - every run passes (16 of 16 items)
   * - mutants, main draw
     - 30 of 30
     - 30 of 30
   * - mutants, control logic
     - 17 of 20, survivors 91, 108, 109
     - 18 of 20, survivors 109 and 110 (the former 108 and 109); 91 caught by ``reset_pulse``
   * - four-state reset simulation (``make reset-sim``)
     - pass
     - pass

The bench and mutant figures come from ``signoff run signoff/ivanhoe_tre.toml --only design,bench,mutants -j 4``
on commit c82f225. Synthesis of the fixed RTL gave 56,586 cells (synth-8: 56,292) with the same 15,635
registers.
