IVANHOE-TRE interface
=====================

This document specifies what is seen at the ports and registers of ``ivanhoe_tre``. It is complete enough to
write a testbench from. The arithmetic that turns captured samples into results is given in the specification,
section Arithmetic, and the reference model follows it bit for bit.

Cycles are counted in ``clk_core`` unless stated otherwise. Edge *e* is the *e*-th rising edge of ``clk_core``,
and cycle *e* is the time between edge *e* and edge *e* + 1. An input "sampled at edge *e*" is driven before
edge *e* and held through it. Word addresses count 64-bit capture-buffer words from 0 to 2559.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     - 
     - core clock, 709 ps, enters at the southwest corner
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``clk_cfg``
     - in
     - 
     - register-port clock, 4.069 ns, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - async
     - register-port reset, active low, asserted asynchronously
   * - ``cap_tvalid``
     - in
     - ``clk_core``
     - capture beat valid, no back-pressure
   * - ``cap_tdata[31:0]``
     - in
     - ``clk_core``
     - I in bits 11:0 and Q in bits 27:16, two's complement; bits 15:12 and 31:28 are ignored
   * - ``cap_tlast``
     - in
     - ``clk_core``
     - last beat of a burst
   * - ``res_valid``
     - out
     - ``clk_core``
     - result beat valid
   * - ``res_data[63:0]``
     - out
     - ``clk_core``
     - result beat
   * - ``res_last``
     - out
     - ``clk_core``
     - last beat of a record
   * - ``res_ready``
     - in
     - ``clk_core``
     - receiver accepts the beat
   * - ``cfg_req``
     - in
     - ``clk_cfg``
     - request, four-phase
   * - ``cfg_we``
     - in
     - ``clk_cfg``
     - 1 for a write
   * - ``cfg_addr[15:0]``
     - in
     - ``clk_cfg``
     - register address (one address per 32-bit register)
   * - ``cfg_wdata[31:0]``
     - in
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - ``clk_cfg``
     - acknowledge, four-phase
   * - ``cfg_err``
     - out
     - ``clk_cfg``
     - the request was refused and had no effect; valid while ``cfg_ack`` is high
   * - ``cfg_rdata[31:0]``
     - out
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is high; 0 for a write or a refused request
   * - ``scan_in[15:0]``
     - in
     - shift
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - shift
     - scan chain outputs; 0 in ``func``
   * - ``scan_en``
     - in
     - static
     - scan shift enable; low in ``func``
   * - ``test_mode``
     - in
     - static
     - test mode; low in ``func``, high in ``shift``

Resets
------

Each clock domain has its own reset. The reset pin is asserted asynchronously and released through a two-stage
synchronizer. The synchronizer output feeds a registered tree of three stages, equal on every branch, whose last
stage resets every unit of the domain.

.. list-table::
   :header-rows: 1

   * - event
     - ``clk_core`` domain
     - ``clk_cfg`` domain
   * - reset pin falls
     - port stages are in reset from the first edge of the domain clock after the fall; the rest of the domain
       from the fourth edge
     - the same, in ``clk_cfg``
   * - reset pin rises, sampled at edge *e*
     - every register of the domain, port stages included, leaves reset at edge *e* + 4, so the first cycle
       out of reset is cycle *e* + 4
     - the same, in ``clk_cfg``

The port stages are the capture input register, the result output stage and the register-port request stage. A
port stage is held in reset while the synchronizer output or any tree stage on its branch is asserted, so it
enters reset first, leaves it last and stays in reset between. This holds for a pin pulse that no edge samples
low too, where the synchronizer output falls before the last tree stage rises. Only the valid, last and
request levels of a port stage are reset.
Address, write-enable and data registers of the port stages have no reset, so no half-cleared payload can be
presented.

A reset of ``clk_core`` alone:

- aborts any acquisition, empties the result FIFO and drops ``res_valid`` from the first edge after the pin falls;
- disarms the capture slot and clears every counter and register of the core to its reset value;
- loses capture beats that arrive while the core is in reset, and does not count them as dropped;
- leaves the contents of the capture buffer and the replica store undefined;
- leaves the register-port side running. A request that arrives while that side sees the core in reset is
  answered with ``cfg_err`` one ``clk_cfg`` edge after ``cfg_req`` is first sampled, and has no effect. That
  side sees the core out of reset two or three ``clk_cfg`` edges after the core leaves it, by the phase of the
  clocks, so a request in the first ``clk_cfg`` cycles after a core reset is refused. A core reset pulse that no
  ``clk_core`` edge samples low may not be seen there at all. A request already forwarded to the core is
  carried out by the core after it leaves reset, and then answered, so its effect and its answer agree.

In ``shift`` (``test_mode`` high) the two-stage synchronizers are bypassed: the port stages follow the reset pin
directly, and the tree follows it without the synchronizer delay, so with the pin high before edge *e*
the domain, port stages included, leaves reset at edge *e* + 2.

A reset of ``clk_cfg`` alone leaves the core running. A request that the core had already sampled is completed
by the core, and only its answer is lost. The host must therefore read a register back to learn whether a write
issued before a ``clk_cfg`` reset took effect. After the reset (in ``func``), ``cfg_ack`` is 0 until the next
answer, and ``cfg_err`` and ``cfg_rdata`` are 0 until they take that answer's values, up to three ``clk_cfg``
edges before ``cfg_ack`` rises. A new request is accepted from the first cycle out of reset.

Modes
-----

In ``func``, ``test_mode`` and ``scan_en`` are held low. In ``shift``, both are held high, both clock ports carry
the 100 MHz shift clock, the reset synchronizers are bypassed, and every clock gate is open through its test
enable. There is no separate capture mode.

Every register takes scan data in ``shift``, so after a shift the registers, ``CAP_DROPPED`` included, hold
whatever the chains left in them. A saturated ``CAP_DROPPED`` is not kept through a shift. A core reset in
``func`` brings every register back to its reset value.

Register port
-------------

The register port uses a four-phase handshake in ``clk_cfg``. The host raises ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises. ``cfg_err`` and ``cfg_rdata``
are valid while ``cfg_ack`` is high. The host then drops ``cfg_req``, and ``cfg_ack`` falls one ``clk_cfg`` edge
after ``cfg_req`` is first sampled low. The next request may be raised once ``cfg_ack`` is low.

Every input is registered in ``clk_cfg`` flops. The request is forwarded to the core as a level through a
two-flop synchronizer, and the held address and data are sampled by the core only after that level is seen.
The core carries out the request and answers with a level of its own, which returns through a two-flop
synchronizer. The register-port side then drops the forwarded level and waits until the core's answer level has
fallen before it raises ``cfg_ack``, so an acknowledged request is no longer visible to the core. The core's side of
the handshake keeps its answer level through a core reset, so a request that was answered just before a core
reset is not carried out again after it. ``cfg_ack`` rises seven ``clk_cfg`` edges after ``cfg_req`` is first
sampled, or eight for a read or write of ``REPLICA[n]`` that is carried out. The effect of a request takes place
in one ``clk_core`` cycle, before its answer leaves the core.

Register map
------------

Addresses are register indices. Every address that is not listed, a write to a read-only register and each case
in the table of refusals is answered with ``cfg_err`` and has no effect. Reads have no side effects.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x1A7E_02nn
     - [31:16] 0x1A7E, [15:8] revision 0x02, [7:0] ``LANES``
   * - 0x0001
     - ``CTRL``
     - WO
     - 
     - [0] ``START``: a write with bit 0 set starts an acquisition; reads return 0
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``CAP_ARMED``, [2] ``LOCKED`` of the last finished acquisition, [15:8] ``SEQ`` of
       the next acquisition
   * - 0x0003
     - ``ACQ_CFG``
     - RW
     - 0x0800_0000
     - [1:0] ``BURSTS`` - 1, [3:2] ``REPLICA``, [15:8] ``TRACK_ITERS``, [27:16] ``WINDOW`` (offsets, 1 to
       2048)
   * - 0x0004
     - ``NCO_FREQ``
     - RW
     - 0
     - [23:0] starting NCO frequency word *F*
   * - 0x0005 to 0x0008
     - ``BURST_BASE0`` to ``3``
     - RW
     - 0, 576, 1152, 1728
     - [11:0] first word of burst slot *b*
   * - 0x0009
     - ``TRACK_GAIN``
     - RW
     - 0x001F_0130
     - [3:0] ``KF1``, [7:4] ``KF2``, [11:8] ``KT``, [20:16] ``KA``
   * - 0x000A
     - ``LOCK_THR``
     - RW
     - 0x0008_0010
     - [7:0] ``LOCK_T``, [31:8] ``LOCK_F``
   * - 0x000B
     - ``EXPECTED``
     - RW
     - 0
     - [10:0] expected timing offset, in samples
   * - 0x0010
     - ``CAP_BASE``
     - RW
     - 0
     - [11:0] first word of the capture slot
   * - 0x0011
     - ``CAP_WORDS``
     - RW
     - 576
     - [11:0] length of the capture slot in words, 1 to 2560
   * - 0x0012
     - ``CAP_CTRL``
     - WO
     - 
     - [0] ``ARM``: a write with bit 0 set arms the capture slot; reads return 0
   * - 0x0013
     - ``CAP_STATUS``
     - RO
     - 0
     - [0] ``ARMED``, [27:16] words written by the current or last capture
   * - 0x0014
     - ``CAP_DROPPED``
     - RO
     - 0
     - [31:0] beats dropped because no slot was armed, holding at 0xFFFF_FFFF
   * - 0x0018
     - ``STALLS``
     - RO
     - 0
     - [31:0] stall cycles of the current or last acquisition
   * - 0x0019
     - ``BACKPRESSURE``
     - RO
     - 0
     - [31:0] cycles in which a full result FIFO held the sequencer, current or last acquisition
   * - 0x0100 to 0x01FF
     - ``REPLICA[n]``
     - RW
     - undefined
     - tap *n* of the four replicas, replica *r* in bits 8r+7:8r, I in the low nibble and Q in the high nibble,
       two's complement

``LANES`` is the number of correlator lanes of the build. Fields not listed read as 0 and are ignored on write.
``BURSTS``, the number of bursts, is the field plus one.

The table gives release 1.1. Release 1.0 differs in two registers: its ``ID`` reads 0x1A7E_01nn, and its
``CAP_DROPPED`` wraps from 0xFFFF_FFFF to 0. At one beat per ``clk_core`` cycle a 32-bit count wraps in about
3 s, which is shorter than a long sleep, so release 1.1 holds the count at all ones. A core reset clears it,
also when it is saturated.

Refused requests
----------------

Where two requests meet on one register or resource, the outcome is as follows. A refused request has no effect
and is answered with ``cfg_err``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - request
     - outcome
   * - write to ``ACQ_CFG``, ``NCO_FREQ``, ``BURST_BASE*``, ``TRACK_GAIN``, ``LOCK_THR``, ``EXPECTED``, or read
       or write of ``REPLICA[n]``, while ``BUSY``
     - refused
   * - ``START`` while ``BUSY``
     - refused
   * - ``START`` while idle, with ``WINDOW`` of 0 or over 2048, a selected slot that runs past word 2559,
       or ``TRACK_ITERS`` above 0 with ``WINDOW`` below 3
     - refused
   * - ``START`` while an armed capture slot overlaps any selected burst slot
     - refused
   * - write to ``CAP_BASE`` or ``CAP_WORDS`` while ``CAP_ARMED``
     - refused
   * - ``ARM`` while ``CAP_ARMED``, with ``CAP_WORDS`` of 0, or with a slot that runs past word 2559
     - refused
   * - ``ARM`` while ``BUSY``, with a capture slot that overlaps any selected burst slot of the running
       acquisition
     - refused
   * - any request while the register-port side sees the core in reset
     - refused by the register-port side (section Resets)
   * - write to a register that the running acquisition does not read, while ``BUSY`` (``CAP_BASE``,
       ``CAP_WORDS``, ``ARM``)
     - carried out

The selected burst slots are slots 0 to ``BURSTS`` - 1. Burst slot *b* covers words ``BURST_BASE``\ *b* to
``BURST_BASE``\ *b* + *N*\ :sub:`w` - 1, where *N*\ :sub:`w` = ceil((``WINDOW`` + 255) / 4). The capture slot
covers ``CAP_BASE`` to ``CAP_BASE`` + ``CAP_WORDS`` - 1. Two slots overlap when they share a word. The
arming check and the start check are made in the same ``clk_core`` unit, so neither can pass while the other
changes the state that it reads.

Capture stream
--------------

A beat is a cycle with ``cap_tvalid`` high. Samples are rounded and saturated to 8 bits as the specification
states, and packed four to a word, sample *k* of the word in bits 16k+15:16k with I in the low byte.

While a capture slot is armed, beats fill the slot's words in order from ``CAP_BASE``. A word is written once
its fourth sample has arrived. A beat with ``cap_tlast`` high writes its word at once, with the missing samples
set to 0. The capture ends, and the slot is disarmed, when ``CAP_WORDS`` words have been written or when a beat
with ``cap_tlast`` high has been written. A beat that arrives while no slot is armed is dropped and counted in
``CAP_DROPPED``. Beats during a core reset are lost and not counted.

The write of a word whose last beat is sampled at edge *e* is presented to its bank in cycle *e* + 2. Word *A*
lies in bank *A* mod 10, row *A* div 10. Full-word writes are therefore at least four cycles apart. A word
closed by ``cap_tlast`` can follow the previous write by one to three cycles, and then goes to the next bank.

Acquisition
-----------

A ``START`` that is not refused begins an acquisition of ``BURSTS`` bursts over the offsets 0 to ``WINDOW`` - 1,
with replica ``REPLICA`` and NCO frequency ``NCO_FREQ``. The acquisition runs in groups of ``LANES`` offsets.
Group *g* covers offsets *g* x ``LANES`` to *g* x ``LANES`` + ``LANES`` - 1, and there are
*G* = ceil(``WINDOW`` / ``LANES``) groups. Passes run in pass-major order: pass *p* = *g* x ``BURSTS`` + *b*
correlates group *g* against burst *b*, so there are *P* = *G* x ``BURSTS`` passes of 256 cycles each. After
the last pass, ``TRACK_ITERS`` tracking iterations follow, each 1,187 cycles long at 32 lanes, plus its stalls,
and then the result record.

When the core accepts a ``START``, it sets ``BUSY`` and pushes the start record into the result FIFO in the
next cycle. ``BUSY`` falls, and ``LOCKED`` is updated, at the edge at which the result record's last beat enters
the result FIFO. At 32 lanes, with the result FIFO empty and no beat waiting when ``START`` is written and
``res_ready`` high, the result record is first valid 256 (*P* + 1) + 332 + 1,187 x ``TRACK_ITERS`` cycles after
the start record is first valid, plus one cycle per stall.

Lane-feed read schedule
~~~~~~~~~~~~~~~~~~~~~~~

The correlator region keeps its own count of cycles, the region cycle *r*, which stops for one cycle at each
stall. Region cycle 0 of an acquisition is the cycle in which its start record is first valid on ``res_data``,
provided the result FIFO was empty and no result beat was waiting when ``START`` was written.

The region's reads are arranged in feed slots of 256 region cycles. Feed slot *q*, for *q* = -1 to *P* - 1,
covers region cycles 256(*q* + 1) + *n* for *n* = 0 to 255. Slot -1 is the prologue, which only fills the shadow
chain for pass 0. Let *B*\ :sub:`p` = *g* x ``LANES`` be the base offset of pass *p* and *A*\ :sub:`p` the first
word of its burst slot. In feed slot *q* the region reads:

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - region cycle *n* in slot *q*
     - stream
     - word address
   * - 4k, for k = 0 to 63, where *q* >= 0
     - main chain of pass *q*
     - *A*\ :sub:`q` + (*B*\ :sub:`q` + ``LANES``) / 4 + k
   * - 4k + 2, for k = 0 to ``LANES`` / 4 - 1, where *q* + 1 <= *P* - 1
     - shadow chain of pass *q* + 1
     - *A*\ :sub:`q+1` + *B*\ :sub:`q+1` / 4 + k

A read whose word lies at or beyond the end of its burst slot (the word index within the slot is *N*\ :sub:`w`
or more) is not made, and the feed supplies zeros for it. The region makes no other reads during an
acquisition. Tracking iterations read in the same way, as one-pass acquisitions of their own (see Tracking
below), but their region cycle 0 is not visible at the ports.

Collisions and stalls
~~~~~~~~~~~~~~~~~~~~~

Each read of region cycle *r* is presented to its bank in the last ``clk_core`` cycle of region cycle *r*. A
capture write always wins its bank. When a capture write and a feed read are presented to the same bank in
cycle *c*, that is a collision: the read is retried in cycle *c* + 1, and edge *c* + 3 is suppressed for the
whole correlator region, so that region cycle lasts two ``clk_core`` cycles. The retry never collides. Each
collision costs exactly one stall cycle. It is counted in ``STALLS`` and in the result record, and the
acquisition then takes exactly one ``clk_core`` cycle longer. Results do not change.

The region's timeline can be computed outside the block. With *S* the cycle in which the start record is first
valid, let en(*e*) = 0 if a collision happened in cycle *e* - 3, else 1, for every edge *e* > *S*. The region cycle
during ``clk_core`` cycle *t* >= *S* is the sum of en(*e*) over *S* < *e* <= *t*. A read of region cycle *r* is
presented in the cycle *t* whose region cycle is *r* and for which en(*t* + 1) = 1.

Tracking
~~~~~~~~

Tracking iteration *i* correlates burst *i* mod ``BURSTS`` at a base offset near the current timing estimate,
with the NCO at the current frequency estimate, as a one-pass acquisition with its own prologue. Its arithmetic
is in the specification. Collisions during tracking stall the region in the same way and are counted in the same
``STALLS`` figure.

Result link
-----------

Result beats leave on a valid/ready link. A beat transfers at each edge where ``res_valid`` and ``res_ready``
are both high. While ``res_valid`` is high, ``res_data`` and ``res_last`` hold until the beat is taken. The result
FIFO holds 16 beats. When it is full, the sequencer holds at its next record, the start record included, and
those cycles are counted in ``BACKPRESSURE``. A record can stop part-way, one beat at a time. Back-pressure never changes a result, and costs only the cycles it holds.

Every acquisition produces a start record of one beat and, at its end, a result record of seven beats.
``res_last`` is high on the last beat of each record. Unused bits are 0.

.. list-table:: Start record
   :header-rows: 1
   :widths: 12 18 70

   * - beat
     - bits
     - contents
   * - 0
     - [63:60]
     - 0x1
   * - 
     - [59:52]
     - ``SEQ``
   * - 
     - [51:50]
     - ``BURSTS`` - 1
   * - 
     - [49:48]
     - ``REPLICA``
   * - 
     - [47:40]
     - ``TRACK_ITERS``
   * - 
     - [39:28]
     - ``WINDOW``
   * - 
     - [23:0]
     - ``NCO_FREQ``

.. list-table:: Result record
   :header-rows: 1
   :widths: 12 18 70

   * - beat
     - bits
     - contents
   * - 0
     - [63:60]
     - 0x2
   * - 
     - [59:52]
     - ``SEQ``
   * - 
     - [31:0]
     - stall cycles of this acquisition
   * - 1 to 4
     - [63:60]
     - 0x3
   * - 
     - [59:58]
     - rank *j* = beat - 1, 0 for the highest score
   * - 
     - [45:43]
     - frequency bin *k* of peak *j*
   * - 
     - [42:32]
     - offset *o* of peak *j*
   * - 
     - [31:0]
     - score of peak *j*
   * - 5
     - [63:60]
     - 0x4
   * - 
     - [59]
     - ``LOCKED``
   * - 
     - [43:24]
     - final timing estimate, in 1/256 sample
   * - 
     - [23:0]
     - final NCO frequency word
   * - 6
     - [63:60]
     - 0x5
   * - 
     - [47:24]
     - frequency-rate estimate, two's complement
   * - 
     - [23:0]
     - drift: final timing estimate less 256 x ``EXPECTED``, two's complement

``SEQ`` counts the ``START`` writes accepted since the core's reset, modulo 256, and the first acquisition has
``SEQ`` 0. ``STATUS.SEQ`` gives the ``SEQ`` of the next acquisition.

Release 2.0 speed grade
-----------------------

The release 2.0 speed grade runs ``clk_core`` at 651 ps (1.536 GHz) instead of 709 ps. Everything else in this
document holds for it as for release 1.1, ``clk_cfg`` at 4.069 ns included.

No latency is added. Run on the same clocks with the same inputs at the same edges, release 2.0 gives every
record, result beat and register-port answer at the same edge as release 1.1. The offset below is the number of
``clk_core`` cycles by which the grade is later than release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - record or answer
     - offset (cycles)
   * - start record
     - 0
   * - result record, every beat
     - 0
   * - register-port answer (``cfg_ack``, ``cfg_err``, ``cfg_rdata``)
     - 0

Release 1.2 low-power build
---------------------------

Release 1.2 runs at 709 ps like release 1.1, and everything in this document holds for it as for release 1.1.
For the same requests and inputs, every record, result beat and register-port answer comes at the same
``clk_core`` cycle as in release 1.1, so every offset of the table above is 0 for it as well. The gated memory
clocks and the correlator region's clock, which stops between runs, are not visible at the ports.

Release 3.0 compact derivative
------------------------------

Release 3.0 is release 1.2's netlist in a smaller outline, so everything in this document holds for it as for
release 1.2. Its ports and their order along each edge are release 1.0's, and only their positions change
(integration notes, section Release 3.0 compact derivative). The spare cells that it carries drive no port and no
register that a port or register access reads.
