equiv-1: the final netlist against the RTL
==========================================

The final netlist of the base layout (signoff-4's database, rebuilt from commit 80f5dd8) was proved against the
RTL. The clock tree copies 39 clock gates once for each further quadrant that their registers occupy, 41 copies
in all, named after their gate with ``_ne``, ``_nw``, ``_se`` or ``_sw``. Each copy shares the enable and test
enable of its gate, but its output is a new net. A job with free registers finds no relation between the
registers behind such copies, and one that pairs registers by name cannot pair them with the word-level
reference written from the RTL.

Attempts
--------

Each attempt ran on four threads with a budget of 2,400 s, on the same final netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - job
     - result
     - finding
   * - RTL against the final netlist, registers free, hints ending with the synthesized netlist (the job of
       signoff-4)
     - exit 2 after 3,991 s
     - no relation found behind the copies (signoff-4)
   * - the same, with copies of clock gates allowed
     - exit 2 after 2,267 s
     - 2,656 registers without partner, 586 points not compared; the key applies to paired registers only
   * - RTL against the final netlist, registers paired
     - exit 2 at once
     - 29,146 registers without partner, since the reference names registers by RTL signal, not by flop
   * - RTL against the final netlist, registers free, with a netlist that folds the copies back as the last
       hint stage
     - exit 2 after 2,073 s
     - no relation found; a hint stage does not change how the last step is searched

Proof in two jobs
-----------------

``scripts/fold_clock_gates.py`` removes each copy and makes its output net an alias of its gate's output. The
result differs from the final netlist only in the copies. ``make final-equiv`` then proves:

1. the RTL against the folded netlist, registers free, after reset, with the synthesis stages and the
   synthesized netlist as hints;
2. the folded netlist against the final netlist, register by register from power-up, with copies of a clock
   gate allowed.

Both hold ``scan_en`` at 0 and take ``scan_out`` off, as before. Together they prove the final netlist equal to
the RTL after reset. The target took 22 s, and both jobs ended equivalent (exit 0). The checker's verdict lines
are kept with the tools' log excerpts.

Bad inputs
----------

Two faulty copies of the final netlist were proved in the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fault
     - first job
     - second job
   * - the copy ``clockgate$_15_ne`` takes the enable of ``clockgate$_16``
     - exit 0 (the copy is folded away)
     - exit 2, ``u_combiner.u_dft.index_i[7][0]``: data differs
   * - one ``AND2x2`` replaced by ``OR2x2``
     - exit 2 after 1,615 s, no relation found
     - exit 0 (the fault is in both netlists)

Each fault fails the target, and only the second job can see a fault in a copy. A faulty netlist can take the
whole budget of 1,800 s before the first job gives up.
