Integration notes
=================

IVANHOE-TRE is delivered as one hard macro, ``ivanhoe_tre``, for the modem's DRX wake-up path. This document
gives what chip integration needs beyond the interface document: the views, the clock and power hook-up, and the
assumptions under which the block was signed off.

Views
-----

``make views`` builds the hand-off views from a clean checkout into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ivanhoe_tre.gds``
   * - abstract
     - ``ivanhoe_tre.lef``
   * - timing models
     - ``ivanhoe_tre_ss.lib``, ``ivanhoe_tre_ff.lib``
   * - netlist
     - ``ivanhoe_tre.v``
   * - parasitics
     - ``ivanhoe_tre.spef``
   * - constraints
     - ``ivanhoe_tre.sdc``
   * - pin order
     - ``ivanhoe_tre.pins``

Each timing model is written in a session with only its own corner loaded, from constraints without a driving
cell on the clock ports, so that the fast model carries fast clock-to-output times. The netlist holds no fill,
decap or tap cells. ASAP7 has one set of extraction rules, so one SPEF serves both corners. The constraints
source the port-budget helper of the sign-off installation, which references the port delays to the mean clock
arrival at the block's registers.

Clocks
------

``clk_core`` must enter at the block's southwest corner from the modem's DSP clock spine. Inside the block the
insertion delay from the ``clk_core`` pin to the registers is at most 380 ps and the skew at most 60 ps, at SS and
FF. The port budgets of the interface count from the mean clock arrival at the block's registers, not from the
pin, so the modem's clock at the neighbouring registers must be balanced against that mean arrival, which the
timing models state as the clock-to-output and setup of each port. ``clk_cfg`` enters on the east edge and is
asynchronous to ``clk_core``.

Power
-----

The block's power pins are its M7 straps, VDD and VSS alternating, running north to south. M8 and M9 are left
free for the modem's grid, which must land on the M7 straps. The block's static IR drop was analyzed with feed
points at the crossings of the M7 straps with the modem's M8 straps, which are assumed to run east to west at a
pitch of 40 um for each net, VSS at *y* = 40k um and VDD at *y* = 20 + 40k um from the block's south edge. The
block's share of the 3% IR-drop limit is therefore its own drop below M7, and the modem's grid above it must
stay within the rest.

Routing
-------

Signal routing uses M1 to M7 only. Nothing of the block lies on M8 or M9.
