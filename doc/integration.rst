Integration notes
=================

``eqp`` is handed to the chip as a hardened block: a 4:1 strip between the front end on the north
and the channel decoder on the south, with the card controller's register port, the TAP and the
scan ports on the west. Its ports and registers are specified in :doc:`interface`, and its
floorplan, clocking and budgets in :doc:`specification`.

The figures in the text of these notes are those of run R26, the sign-off run of commit dc97773,
which rebuilt every stage from a clean checkout. The tables are written by scripts from a build's
views and checks, and each names its run. Whether the block is signed off is stated under Known
limitations.

Neighbors and pins
------------------

The front end's down-converter drives the intake stream, which enters at the north centre together
with ``clk_core`` and ``rst_core_n``. The soft-value output leaves at the south centre to the channel
decoder. The register port, ``clk_reg``, ``rst_reg_n``, the TAP and the scan ports are on the west
edge, and the east edge has no pins. Signal pins are 0.2 um wide and 2 um deep, on Metal4 on the
north and south edges and on Metal3 on the west edge.

.. include:: integration_pins.inc

Port budgets
------------

The block's port budgets assume that the neighbors launch and capture at registers of their own:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Clock
     - Delay outside the block, each way
   * - ``s_axis_*``
     - ``clk_core``
     - 3.4 ns
   * - ``m_axis_*``
     - ``clk_core``
     - 3.8 ns
   * - ``reg_*``
     - ``clk_reg``
     - 12.8 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10.0 ns
   * - ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - ``clk_core``
     - 40% of the period of the mode

Each input is driven as by ``sg13g2_buf_4`` and each output loaded with 10 fF. A delay counts from
the clock's edge at the clock pin of one register of the block, the register whose arrival is
nearest the mean arrival over all registers of that clock. The hand-off constraints give each port
delay as a plain number with that register's clock pin as ``-reference_pin``, and name the register
and the mean arrival at the head of the file. The chip therefore meets the budgets when its own
launch and capture registers are clocked at the same time as the reference register, which is the
block's clock pin arrival plus the mean insertion delay below. With ``test_mode`` at 1 the register
port is timed against ``clk_core`` with 40% of its period each way.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 42 30

   * - Clock
     - Frequency
     - Source
     - Relation
   * - ``clk_core``
     - 117 MHz
     - Chip clock generator, nine times the card's 13 MHz reference
     - Master of the block
   * - ``clk_reg``
     - 39 MHz
     - Card controller
     - Asynchronous to ``clk_core``
   * - ``tck``
     - 20 MHz
     - Chip TAP controller or tester
     - Asynchronous

In scan shift ``clk_core`` runs at 25 MHz. With ``test_mode`` at 1 the block clocks its ``clk_reg``
domain from ``clk_core`` internally, and ``clk_reg`` is not used.

The chip's clock tree must balance its registers on each interface against the block's registers
behind the same ports. Their clock arrival, counted from the block's clock pin, is given below at
the slow and fast corners. The Liberty models carry the range over all registers of each clock as
``min_clock_tree_path`` and ``max_clock_tree_path``, which the chip's tree builder reads as the
block's insertion delay.

.. include:: integration_clocks.inc

Resets
------

All three resets are active low, asserted asynchronously and released inside the block on their own
clocks, so each clock must run for its reset to be released. At power-up:

1. Hold ``rst_core_n``, ``rst_reg_n`` and ``trst_n`` low with ``test_mode`` and ``scan_en`` at 0.
2. Start ``clk_core`` and ``clk_reg``.
3. Release ``rst_core_n`` and ``rst_reg_n`` in either order, and ``trst_n`` at any time.
4. Write the interrupt enables and descriptors, then start the intake stream.

Each reset may later be asserted alone, with the effects given in the specification, section
Resets. Two of them matter to the neighbors. After a core reset the intake drops every beat up to
and including the next ``s_axis_tlast``, so the first burst that arrives after a core reset is lost.
A core reset also cuts off an output record without ``m_axis_tlast``. The channel decoder's input
should therefore be reset with ``rst_core_n``, or discard a record under way when it is asserted.

``trst_n`` can be taken from the chip's power-on reset or its TAP reset. ``tdo`` is a plain output,
0 outside the shift states, so the chip's JTAG chain selects it with its own mux.

Test
----

``test_mode`` may change only while ``rst_core_n`` and ``rst_reg_n`` are both asserted. A change
while both clocks run can cut a ``clk_reg`` pulse short at the block's DFT clock mux. With
``test_mode`` at 1 the reset synchronizers are bypassed, so the resets act straight from the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - Functional
     - 0
     - 0
     - Operation
   * - Scan shift
     - 1
     - 1
     - Eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, ``clk_core`` at 25 MHz
   * - Memory BIST, scan capture
     - 1
     - 0
     - ``clk_core`` at 117 MHz

The chains shift on the rising edge of ``clk_core`` without inversion. Their lengths and their
order from each ``scan_in`` to its ``scan_out`` are listed in the test view, which also gives the
modes and the TAP's instructions.

A memory BIST run goes as follows. Assert both resets, set ``test_mode`` to 1 and release the
resets. Load MBIST_START (instruction 4'b1000) into the TAP's 4-bit instruction register and
update its 1-bit data register with 1. Then load MBIST_STATUS (4'b1001) and read its 14 bits
until bit 0 (done) is 1. Bit 1 is 1 when every macro passed, and bits 2 to 13 are the fail bits of
the macros Q0 to Q3, C0 to C3, P0 to P2 and OB. Then assert both resets, set ``test_mode`` to 0 and
release them. The run overwrites every macro, so the core reset is required before traffic resumes,
and every context must be opened as a new block before it is combined again. The TAP keeps the
status through the core reset, and a new start or ``trst_n`` clears it.

Power and IR drop
-----------------

The block's supplies are ``VDD`` and ``VSS``, and ``VDDARRAY`` of the SRAMs is joined to ``VDD``
inside the block. Each rail is fed at five taps, TopMetal1 pins of 10 by 20 um on a TopMetal1
strap of their rail at mid-height of the core, near x = (2k + 1) W / 10 for k = 0 to 4, where W is
the block's width. The chip's TopMetal2 straps of each rail must pass over the five taps of that
rail and connect to them there with TopVia2.

The block's limit is 24 mV a rail at 1.25 times the power-virus power, counted from the taps down
to the cells. The drop of the chip's TopMetal2 straps from its supply to the taps adds to it, and
the chip must budget for the sum. The share that the block used of its 24 mV is the worst drop in
the last table below. Memory BIST draws more than the power virus, since it runs all 12 macros
every cycle, so the chip's straps must carry the BIST current at the taps too.

.. include:: integration_power.inc

The power is Liberty power at the typical corner, with the switching of each net taken from a
simulation of the routed netlist. The SRAMs' power is the kit's typical Liberty model alone, an
energy for each clock edge by the state of the enables and a fixed leakage, with no slow or fast
view of it. Every power, current and drop figure is therefore an estimate.

Keep-outs
---------

The block occupies Metal1 to TopMetal1 over its whole outline, and its abstract obstructs those
layers from edge to edge. The chip must place no cell and route no wire below TopMetal2 inside the
outline. TopMetal2 is the chip's over the whole block: its supply straps land on the taps, and its
signals may cross the block there.

Hand-off views
--------------

``make views`` builds the views from the ECO's routed database, one tool session each, and writes
them to ``build/eqp/views/``. ``make views_readback`` then reads each view once with the tool that
consumes it.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - View
     - File
     - Content
   * - GDS
     - ``eqp.gds``
     - Layout, Metal1 to TopMetal1, with filler cells and no metal or active density fill. Pins are
       drawn and labelled on each metal's pin layer, the supplies on the ten taps.
   * - LEF
     - ``eqp.lef``
     - Abstract with the outline, the signal pins, the ten taps as ``VDD`` and ``VSS`` pins, and
       obstructions on Metal1 to TopMetal1
   * - Liberty
     - ``eqp_slow.lib``, ``eqp_typ.lib``, ``eqp_fast.lib``
     - Timing model of the functional mode at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C
   * - Netlist
     - ``eqp.v``, ``eqp_supplies.v``
     - Routed netlist with scan, without and with the supply connections (the second for LVS)
   * - SPEF
     - ``eqp_slow.spef``, ``eqp_typ.spef``, ``eqp_fast.spef``
     - Parasitics of the routed layout, capacitance 12% up at slow and 12% down at fast
   * - SDC
     - ``eqp_func.sdc``, ``eqp_shift.sdc``, ``eqp_mbist.sdc``
     - Constraints of each mode, standing alone
   * - Test
     - ``eqp_test.json``
     - Modes, scan chains with their order, TAP instructions and memory BIST protocol

The Liberty models are written by OpenROAD's ``write_timing_model``, a session for each corner with
that corner's libraries alone, so that the fast model does not take the slow clock-to-output. The
constraints are read without their input drivers and output loads, which the chip supplies.

Known limitations
-----------------

Run R26's RTL mends four faults of release 1.0: a block record of release 1.0 can hold values that
the next event added to or cleared from its context, a burst held by a stalled output for more than
2\ :sup:`20` cycles is written back without the late flag and is not counted, MAX_CYCLES_8PSK and
MAX_CYCLES_GMSK wrap after 2\ :sup:`21` cycles instead of saturating, and a burst whose sender
pauses more than 2\ :sup:`20` cycles inside it can be dispatched instead of dropped.

The block is not signed off. Run R26's ``make signoff``, which rebuilt every stage from a clean
checkout of commit dc97773, did not pass. On its database one register inside the block, bank 7's
BIST compare register, misses setup by 0.691 ns in the functional and memory BIST modes at the slow
corner, one clock pin is over its capacitance limit (340.8 fF against 300 fF), and the router left
shorts to VSS on Metal5 near the combining banks. Every mode meets hold at every corner (worst
+0.025 ns). The hand-off views that ``make views`` builds describe this layout, and a layout that
passes may differ from it in its figures. The sign-off configuration's pending list carries the
descriptor ordering below, which no check measures.

The Liberty models are the block's timing without on-chip variation, since
``write_timing_model`` takes no derating. The chip should add the derated figures below as margin
at the block's ports, or time the ports flat from the netlist, its parasitics and the hand-off
constraints. The models cover the functional mode, so the scan and BIST ports have no arcs.

.. include:: integration_limits.inc

The LEF abstract has no antenna figures. The chip's antenna repair therefore cannot see the gate
area behind the block's inputs, and a chip net into the block can break the antenna rule in the
GDS while the chip's own check passes. The chip should place an antenna diode (``sg13g2_antennanp``)
beside each of the block's input pins.

Incremental redundancy depends on the descriptor. The descriptor must name the puncturing scheme and
the RLC block of each radio block before the RLC/MAC header that carries them is decoded, and that
header is decoded south of the block, after all four bursts (:doc:`design_review`, item S1). A
descriptor armed ahead of a radio block can therefore be wrong. For example, the controller arms
context 3 for a retransmission of BSN 20 under puncturing scheme 2, and the mobile sends a new
BSN 23 under scheme 1 in that radio block. The combiner adds BSN 23's values into context 3 at the
positions of scheme 2. The block record of context 3 then fails its check in the decoder, and the
values kept for BSN 20 are spoiled, so a later retransmission of BSN 20 gains nothing from them.
The burst records of the radio block still reach the decoder, which can decode it without
combining. The remedy changes the architecture and is not built.
