Integration notes
=================

IVANHOE-TRE is delivered as one flat hard macro, ``ivanhoe_tre``, for the modem's DRX wake-up path. The block is
214.974 x 143.370 um with its origin at the lower-left corner. This document gives what chip integration needs
beyond the interface document (IVANHOE-TRE interface): the views, the clock, reset, scan and power hook-up, the
layers that the block uses, and the assumptions under which it was signed off. Figures are those of the final
layout of route-5, signed off in signoff-5, with views checked in views-2.

Views
-----

``make views`` builds the hand-off views from the final layout into ``build/views/`` and checks them against
each other and against the final DEF. ``make views-checks`` adds the comparison of the timing models with flat
timing, the check of the constraints, and a run of each check on a view with one fault, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - contents
   * - layout
     - ``ivanhoe_tre.gds``
     - the whole block, with pin shapes and labels on the pin and label datatypes of M4, M5 and M7
   * - abstract
     - ``ivanhoe_tre.lef``
     - outline, pins, and an obstruction of the whole die on every layer that the block uses
   * - timing models
     - ``ivanhoe_tre_ss.lib``, ``ivanhoe_tre_ff.lib``
     - mode ``func`` at SS and at FF
   * - netlist
     - ``ivanhoe_tre.v``
     - the final netlist, without fill, decap or tap cells
   * - parasitics
     - ``ivanhoe_tre.spef``
     - the routed parasitics, for both corners
   * - constraints
     - ``ivanhoe_tre_ss.sdc``, ``ivanhoe_tre_ff.sdc``
     - mode ``func`` on the built tree at SS and at FF, each standing alone
   * - pin order
     - ``ivanhoe_tre.pins``
     - edge, centre and layer of every signal pin, equal to the committed ``doc/ivanhoe_tre.pins``

The SRAMs are ``fakeram_256x64`` and ``fakeram7_256x32`` instances. In the GDS their cells are empty, so the
chip's GDS merge must supply the memory layouts before DRC and LVS. Their Liberty views are typical only, and every
figure that rests on them is marked as an estimate below.

Each timing model is written in a session with only its own corner loaded, so the FF model carries FF
clock-to-output times. The clock ports have no driving cell while a model is written, so no driver delay is
counted into the arcs. The setup and hold arcs include the block's own derates (5% on cells and nets, 10% on SRAM
arcs), which a top cannot apply to a check. The clock-to-output and clock-tree arcs carry no derate, because the
top's cell derate applies to them as to any cell arc. With the top's derates equal to the block's, the models then
give the block's flat timing. The arcs of ``rst_core_n`` and ``rst_cfg_n`` come from the block's maximum-delay
bound on the reset paths and are no synchronous requirement (see Resets).

ASAP7 has one set of extraction rules, so one SPEF serves both corners.

Release 1.1 is a functional ECO on the release 1.0 layout. ``make eco1-views`` builds its views into
``build/eco1/views/`` from the ECO's final layout, and ``make eco1-views-checks`` runs the same checks on them.
The outline, pins, pin order, clock tree and the placement of every release 1.0 cell are unchanged, and the
target fails unless the abstract and the pin order equal those of release 1.0 byte for byte. A chip that
integrated release 1.0 therefore takes release 1.1 by replacing the GDS, netlist, SPEF, timing models and
constraints. Its clock figures and port budgets are those given below for release 1.0, within 0.1 ps (eco-1).

Outline and pins
----------------

Every signal pin lies on the die edge, on M4 (east and west edges, 0.084 x 0.024 um) or on M5 (north and south
edges, 0.024 x 0.084 um). Positions are pin centres from the block's origin.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - ports
     - edge
     - layer
     - position (um)
   * - ``clk_core``, ``rst_core_n``
     - south
     - M5
     - *x* = 3.996 and 7.020
   * - ``cap_tvalid``, ``cap_tlast``, ``cap_tdata[31:0]``
     - north
     - M5
     - *x* = 111.804 to 150.492
   * - ``cfg_rdata[31:0]``, ``cfg_err``, ``cfg_ack``, ``cfg_wdata[31:0]``, ``cfg_addr[15:0]``, ``cfg_we``,
       ``cfg_req``
     - east
     - M4
     - *y* = 4.284 to 74.316
   * - ``rst_cfg_n``, ``clk_cfg``
     - east
     - M4
     - *y* = 75.132 and 75.996
   * - ``res_data[63:0]``, ``res_ready``, ``res_last``, ``res_valid``
     - east
     - M4
     - *y* = 81.708 to 139.068
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - west
     - M4
     - *y* = 11.484 to 51.612

The pin order file gives the exact place of each bit.

Clocks
------

``clk_core`` enters on the south edge at the southwest corner, where a trunk of SLVT buffers starts eastward. It
clocks every register except the register port's own side, and all fifteen SRAMs. ``clk_cfg`` enters on the east
edge and has its own small tree. The two clocks are asynchronous.

The insertion delay below runs from the clock pin, driven by a ``BUFx2_ASAP7_75t_R`` as in the constraints, to
every register and SRAM clock pin, without derates. Skew is the spread between the earliest and the latest sink.

.. list-table:: Clock insertion and skew of route-5 (ps)
   :header-rows: 1

   * - clock, corner
     - sinks
     - earliest
     - mean
     - latest
     - skew
   * - ``clk_core``, SS
     - 15,554
     - 295.9
     - 312.0
     - 327.6
     - 31.8
   * - ``clk_core``, FF
     - 15,554
     - 202.1
     - 214.1
     - 226.1
     - 24.0
   * - ``clk_cfg``, SS
     - 96
     - 121.1
     - 121.9
     - 123.5
     - 2.5
   * - ``clk_cfg``, FF
     - 96
     - 78.6
     - 79.2
     - 80.1
     - 1.5

The ``clk_core`` insertion at SS leaves 52.4 ps of the 380 ps of the specification. The timing models state
the tree's latency from the pin itself, without a driver, as clock-tree arcs at a rising clock transition of
0 ps: 266.5 to 312.4 ps at SS and 187.7 to 219.1 ps at FF for ``clk_core``, and 100.2
to 107.9 ps at SS and 68.6 to 72.9 ps at FF for ``clk_cfg``. A top's tree builder that reads these arcs balances the block's clock pin by them.

The modem's registers that exchange data with the block must be clocked at the block's mean register arrival,
because the port budgets count from it (see Port budgets). The latency from the ``clk_core`` pin is therefore
part of the modem's clock balancing at both corners.

Port budgets
------------

Each budget is the part of the period that the modem's side of a port may use. An input budget is the latest
arrival of the data at the pin after the clock edge as it reaches the block's registers on average, and an output
budget is the time that the modem's side needs after the pin before its capturing edge, counted in the same way.
Every minimum is 0, so a change at an input pin no earlier than that mean arrival meets the block's hold.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - ports
     - clock
     - ``func`` budget (ps)
     - ``shift`` budget (ps)
   * - ``cap_tvalid``, ``cap_tdata``, ``cap_tlast`` (in)
     - ``clk_core``
     - 285
     - 2,000
   * - ``res_ready`` (in); ``res_valid``, ``res_data``, ``res_last`` (out)
     - ``clk_core``
     - 320
     - 2,000
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` (in); ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
       (out)
     - ``clk_cfg``
     - 2,000
     - 2,000
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 141.8
     - 2,000
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_cfg``
     - 813.8
     - 2,000

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF. The hand-off constraints name the
reference of every budget as a register clock pin (``set_input_delay`` and ``set_output_delay`` with
``-reference_pin``), chosen as the ``clk_core`` or ``clk_cfg`` register whose arrival lies nearest the mean at
that corner, so each corner has its own file. A single pin for both corners was 1.3 ps off the mean at FF
(views-2). The pins change with every new layout, and the constraints are rebuilt with them. Read with the
netlist and the SPEF alone, each file gives every port slack of the project's constraints at its corner within
1 ps.

The timing models state the same ports against the clock pin instead. A top that times the block by its models
and balances its own registers to the block's mean arrival sees the budgets above.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous. Each is asserted at any time and released
through a two-stage synchronizer in its own domain, as the interface document gives in section Resets, so the
modem needs no timing relation between a reset pin and either clock. Inside the block every path from a reset
pin is bounded to 709 ps and has no hold check. At the top the reset nets are timed as asynchronous, and the
models' setup arcs on the reset pins are not used as a synchronous check.

Scan and test
-------------

Sixteen scan chains are stitched inside the block, each within one clock domain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 14
     - ``clk_core``
     - 1,035 or 1,036
   * - 15
     - ``clk_cfg``
     - 94

``scan_en`` selects shift and opens every clock gate through its test enable. It reaches every scan flop through
the block's own buffer tree. ``test_mode`` bypasses both reset synchronizers and enables ``scan_out``, which is 0
while ``test_mode`` is low. Both must be held low in ``func``. In ``shift`` both are held high, both clock pins
carry the 100 MHz shift clock, and the scan ports have the 2.0 ns budgets above. ASAP7's scan flop has only an
inverted output, so a chain inverts at every flop whose output feeds the next scan input. The timing models and
the hand-off constraints cover ``func`` only.

Power
-----

The power pins are the block's M7 straps, which run north to south from *y* = 1.071 to 142.299 um. Each strap
is 0.544 um wide and each net repeats every 5.4 um.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - first strap (um)
     - last strap (um)
   * - ``VSS``
     - 40
     - *x* = 2.808 to 3.352
     - *x* = 213.408 to 213.952
   * - ``VDD``
     - 39
     - *x* = 3.704 to 4.248
     - *x* = 208.904 to 209.448

M8 and M9 are left free for the modem's grid, which must land on the M7 straps through V7. The block's static IR
drop was analyzed with ideal supplies at the crossings of the M7 straps with the modem's M8 straps, which were
assumed to run east to west at a pitch of 40 um for each net, ``VSS`` at *y* = 40k um and ``VDD`` at
*y* = 20 + 40k um from the block's south edge. That gives 120 feed points on ``VSS`` and 156 on ``VDD``. A modem
grid with another pitch or offset must be analyzed again with the block.

.. list-table:: Static IR drop below the feed points (signoff-5, estimates)
   :header-rows: 1

   * - rail
     - block's drop
     - share of the 3% limit
     - left to the modem's grid
   * - ``VDD``
     - 6.2 mV, 0.88%
     - 29%
     - 2.12%, 14.8 mV
   * - ``VSS``
     - 11.7 mV, 1.67%
     - 56%
     - 1.33%, 9.3 mV

The worst ``VDD`` point lies near a clock leaf buffer of the north-west tap (73.44, 88.83 um) and the worst
``VSS`` point at the last trunk buffer on the south edge (137.27, 1.62 um). The drop rests on the block's power on
the sign-off workload, 125.4 mW at the typical corner of which 77.7 mW is in the SRAMs, and the SRAM share comes
from the typical-only views and the power assumed for each memory (1.5 mW for a ``fakeram_256x64``, 0.8 mW for a
``fakeram7_256x32``). The modem's grid, its vias down to M7 and its bumps must keep their own drop within the part
that is left on each rail.

Routing and keep-outs
---------------------

Signal routing uses M2 to M7, and M1 carries the cells' pins and rails. Nothing of the block lies on V7, M8 or
M9. The abstract obstructs M1 to M7 over the whole die, pins aside, so the modem routes over the block on M8 and
M9 only and
reaches each signal pin from outside the die edge on the pin's own layer. The M7 power pins are reached from M8
through V7.

Sign-off assumptions
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - assumption
   * - modes
     - ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high, 10 ns on both clocks)
   * - corners
     - SS, TT and FF, with the one set of ASAP7 extraction rules
   * - clocks
     - ``clk_core`` 709 ps, ``clk_cfg`` 4.069 ns, asynchronous. Setup uncertainty 21 and 120 ps, hold 8 ps.
   * - derates
     - 5% early and late on cells and nets, 10% on SRAM arcs
   * - crossings and resets
     - bounded to 709 ps without clock latency, no hold check
   * - ports
     - the budgets above against the mean register arrival, ``BUFx2_ASAP7_75t_R`` drive and 4 fF load
   * - power
     - static IR drop at most 3% per rail, with the feed points above
   * - SRAMs
     - typical-only Liberty views, so every SRAM arc, the SRAM power and the SRAM clock-pin loads are estimates

.. list-table:: Sign-off figures (signoff-5)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - 36.8 ps (SS, ``func``)
   * - hold slack, worst mode and corner
     - 5.5 ps (FF)
   * - static IR drop, worst rail
     - 1.67% (``VSS``), estimate
   * - utilization after routing
     - 66.3%

Release 2.0 speed grade
-----------------------

The release 2.0 speed grade is a new layout of release 1.1's function at a ``clk_core`` period of 651 ps, for
the part of the modem whose DSP clock spine runs at 1.536 GHz. It keeps release 1.0's outline, pins and pin
order, so it is placed in the same place.

``make fast-views`` builds the grade's views from its final layout into ``build/fast/views/``. They are the
views of the table in section Views, with the same file names: GDS, abstract, SS and FF timing models, netlist,
SPEF, hand-off constraints at SS and FF, and pin order. The target fails unless the abstract equals release
1.0's (``build/views/ivanhoe_tre.lef``) byte for byte and the pin order equals the committed
``doc/ivanhoe_tre.pins``. ``make fast-views-checks`` runs release 1.0's view checks on them, which compare the
timing models with flat timing and read the constraints back.

Where the macro is placed in the 1.536 GHz part, the grade's timing models replace release 1.0's, and so do its
GDS, netlist, SPEF and hand-off constraints. The abstract and the pin order do not change, so the floorplan of
the modem and its routing around the macro stay as they are. The hand-off constraints are written with the
grade's period, and they differ from release 1.0's in the following figures only:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - release 1.0
     - release 2.0
   * - ``clk_core`` period in ``func``
     - 709 ps
     - 651 ps
   * - bound on crossings and reset paths, without clock latency
     - 709 ps
     - 651 ps
   * - ``func`` budget of ``scan_in[14:0]`` and ``scan_out[14:0]``
     - 141.8 ps
     - 130.2 ps

The other port budgets keep their values in ps, and ``clk_cfg`` stays at 4.069 ns. The grade's clock tree is
built as release 1.0's. Its ``clk_core`` insertion reaches at most 322.2 ps (mean 308.1 ps) with 31.1 ps of
skew at SS, and 222.6 ps with 21.8 ps of skew at FF. ``clk_cfg`` reaches 128.9 ps with 2.8 ps of skew at SS
(signoff-8, ``make fast-clock-report``). The latency differs a little from release 1.0's, so the modem's clock balancing takes it from the
clock-tree arcs of the grade's own timing models.

The grade is signed off at 0.651 ns (signoff-10), with setup at +31.1 ps (SS) and hold at +5.0 ps (FF). On the
sign-off workload at the grade's period it draws 138.4 mW at the typical corner, with the SRAM powers of
1.634 mW per ``fakeram_256x64`` and 0.872 mW per ``fakeram7_256x32``. With the feed points of section Power, its
static IR drop is as follows.

.. list-table:: Static IR drop of the grade below the feed points (signoff-10, estimates)
   :header-rows: 1

   * - rail
     - block's drop
     - share of the 3% limit
     - left to the modem's grid
   * - ``VDD``
     - 6.4 mV, 0.91%
     - 30%
     - 2.09%, 14.6 mV
   * - ``VSS``
     - 11.2 mV, 1.60%
     - 53%
     - 1.40%, 9.8 mV

The worst ``VDD`` point lies at the replica store's SRAM (126.87, 71.81 um) and the worst ``VSS`` point at a
clock buffer near the south-west corner (40.23, 15.66 um).

Release 1.2 low-power build
---------------------------

Release 1.2 is a new layout of release 1.1's function at 709 ps with gated memory clocks and lower power. It
keeps release 1.0's outline, pins and pin order, so it replaces release 1.1 in the same place.

``make lp-views`` builds the build's views from its final layout into ``build/lp/views/``, with the file names of
section Views. The target fails unless the abstract equals release 1.0's byte for byte and the pin order equals
``doc/ivanhoe_tre.pins``, and ``make lp-views-checks`` runs release 1.0's view checks on them. The hand-off
constraints are release 1.0's. The timing models, GDS, netlist and SPEF replace release 1.1's.

Its ``clk_core`` insertion reaches at most 331.8 ps with 27.6 ps of skew at SS, and 229.2 ps with 18.8 ps of skew
at FF (``make lp-clock-report``), so the modem's clock balancing takes the latency from the build's own timing
models. On the sign-off workload it draws 75.3 mW at the typical corner, of which 32.7 mW in the memories
(release 1.1: 125.4 mW), and its static IR drop below the feed points of section Power is 0.70% (4.9 mV) on
``VDD`` and 1.30% (9.1 mV) on ``VSS`` (signoff-11, estimates). Both figures rest on the SRAMs' abstract model,
which charges every clock edge as an access, so with compiled memories the saving of the gated memory clocks
would be smaller.

Release 3.0 compact derivative
------------------------------

Release 3.0 is a new layout of release 1.2's netlist at 709 ps in 85% of release 1.0's area, for a cost-reduced
modem. Its ports and the order of the pins along each edge are release 1.0's, so the modem's netlist connects
unchanged. Its cycles at every port, its constraints by mode and its port budgets are release 1.2's, which are
release 1.1's.

What changes for chip integration is the placement of the block:

- The outline is 198.234 x 132.030 um (26,172.8 um2, core 196.074 x 129.870 um), and the abstract is new.
- The pins keep their edges, layers and order, at new positions (``doc/ivanhoe_tre_compact.pins``):

  .. list-table::
     :header-rows: 1
     :widths: 34 10 8 48

     * - ports
       - edge
       - layer
       - position (um)
     * - ``clk_core``, ``rst_core_n``
       - south
       - M5
       - *x* = 11.484 and 14.508
     * - ``cap_tvalid``, ``cap_tlast``, ``cap_tdata[31:0]``
       - north
       - M5
       - *x* = 116.172 to 144.924
     * - ``cfg_rdata[31:0]``, ``cfg_err``, ``cfg_ack``, ``cfg_wdata[31:0]``, ``cfg_addr[15:0]``, ``cfg_we``,
         ``cfg_req``
       - east
       - M4
       - *y* = 3.948 to 68.412
     * - ``rst_cfg_n``, ``clk_cfg``
       - east
       - M4
       - *y* = 69.180 and 69.996
     * - ``res_data[63:0]``, ``res_ready``, ``res_last``, ``res_valid``
       - east
       - M4
       - *y* = 75.276 to 128.076
     * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
       - west
       - M4
       - *y* = 50.172 to 124.092

- The power pins are 36 M7 straps of each supply, from *y* = 1.071 to 130.959 um, ``VSS`` from *x* = 2.808 to
  192.352 um and ``VDD`` from *x* = 3.704 to 193.248 um, each net every 5.4 um as before.
- Under the modem's M8 straps of section Power (40 um pitch, ``VSS`` at *y* = 40k and ``VDD`` at 20 + 40k um),
  the lower outline has three feed rows of each net, 108 feed points each, where release 1.0 had four rows of
  ``VDD``. The top of each ``VDD`` strap is therefore fed from one end, and the same power in 85% of the area
  raises the current density. A modem grid with another pitch or offset must be analyzed again with the block.

``make compact-views`` builds the views into ``build/compact/views/`` with the file names of section Views, from
release 1.2's constraints and the line that takes the spare clock gates' tied enables as unknown
(``constraints/ivanhoe_tre_spares.sdc``), without which the timer would leave the spare flops unclocked. The
target fails unless the pin order equals ``doc/ivanhoe_tre_compact.pins`` and its edges and order equal
``doc/ivanhoe_tre.pins``, and ``make compact-views-checks`` runs release 1.0's view checks on them.

The block carries 59 clusters of spare cells (``spare_*``) for metal-only ECOs, fixed in the base layers, with
inputs tied and outputs open, and four spare clock gates with their enables tied high. Their flops are on the scan chains, so a chain is up to 1,044 flops long. A later
metal change may use them without a new placement, and the modem's own checks should leave every ``spare_*``
instance alone.
