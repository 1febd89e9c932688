synth-5: clock gate bound and equivalence with the RTL
======================================================

Synthesis keeps the clock gates that the RTL instantiates and infers more where registers load under a common
enable. On the RTL of synth-4 it inferred 208 gates for 1,248 register bits, each with 3 to 7 registers behind
it, beside the 95 gates of the RTL. Each gated net is one more net for the clock tree to build and balance, so
inferred gates were bounded to 64 registers each, which gave 65 gates for the same bits at the same area and
slack.

.. list-table::
   :header-rows: 1

   * - inferred gates
     - gates
     - bits
     - cells
     - area (um2)
     - estimated slack (ps)
   * - no bound (synth-4)
     - 208
     - 1,248
     - 56,937
     - 17,440.7
     - +18
   * - at least 8 registers
     - 164
     - 1,183
     - 57,167
     - 17,442.8
     - +18
   * - at most 64 registers (synth-5)
     - 65
     - 1,248
     - 57,173
     - 17,433.4
     - +19
   * - at least 8, at most 64
     - 49
     - 1,183
     - 57,168
     - 17,427.0
     - +14

Synthesis ties the test enable (SE) of every inferred gate to a constant 0, beside the gates of the RTL, whose SE
is on ``scan_en``. The scan step of the layout flow must join the SE pins of the inferred gates
(``clockgate$_1`` to ``clockgate$_65``) to ``scan_en``, or their registers will not shift.

The first equivalence check, on synth-2, ended after 8.5 minutes without an answer. With no reset named, the
checker could not relate the registers, since the netlist may start in states that the RTL never reaches. The
job now holds both reset pins low for 8 cycles and lets an x of the RTL (out-of-range reads of the bank mux in
``capture_buffer`` and of the result store in ``result_link``) take any value. With these settings synth-5 and
synth-6 were each proved equivalent to the RTL in 20 s. A copy of the synth-5 netlist with one AND2 replaced by an
OR2 was found not equivalent, as it must be.

Equivalence here is checked with glitches on clocks and resets not looked for, and with the inferred gates taken
as enables of their registers. Scan is not inserted yet, so scan paths are not compared.
