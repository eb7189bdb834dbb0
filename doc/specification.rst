Specification
=============

Mankato-EQP is the GSM/EDGE equalizer pool of the base-station channel card. It takes bursts of
I/Q samples from the down-converter, equalizes them in a pool of engines, combines the soft values
of retransmitted RLC blocks (incremental redundancy, IR) and passes soft values to the channel
decoder. It is one flat block, ``eqp``, in IHP SG13G2 at 117 MHz, with about 72,000 standard cells
and 12 SRAM macros. The parameter ``NUM_ENGINES`` sets the number of engines. It is 3, and the
design accepts 2 to 4.

The ports, formats and registers are specified in :doc:`interface`. The engine's algorithm is given
in :doc:`engine`, and the de-interleaving, de-puncturing and combining rules in :doc:`combining`.

Data flow
---------

A burst arrives on the intake stream as one header beat (carrier, timeslot, training sequence code,
burst position, deadline) and 53 beats of three 10-bit I/Q samples, 54 words in all. The intake
takes the lowest-numbered free slot from the scheduler and writes the burst into that slot of the
burst queue. A burst is queued only when ``s_axis_tlast`` falls exactly on beat 54. After a framing
error or a core reset the intake drops beats up to and including the next ``s_axis_tlast``.

The scheduler keeps a 36-entry burst table and dispatches the queued burst with the earliest
deadline to an idle engine. The engine reads its samples from the queue through the crossbar as it
needs them, detects the modulation (GMSK or 8PSK) blindly and equalizes the burst. It sends its
4-bit soft values over a 16-bit link to the combiner, which writes them back over the samples in the
same slot and records the detected modulation with the slot.

Every equalized burst then leaves on the output stream as a burst record of 116 (GMSK) or 348
(8PSK) soft values, so the decoder always receives the header part of each burst and the data of
bursts that are not combined.

Incremental redundancy is steered by the card controller. Ahead of a radio block on a channel it
writes a stream descriptor that names carrier, timeslot, MCS and, for each RLC block of the radio
block (two at MCS-7 to MCS-9), its puncturing scheme and one of 16 contexts. A burst whose carrier
and timeslot match an armed descriptor is also de-interleaved and de-punctured by the combiner and
added, saturating, into its contexts. The burst's place in the radio block is the burst position
carried in its header, so a lost burst adds nothing and shifts no later burst. A burst at a position
not yet seen that is detected as GMSK against an 8PSK MCS adds nothing, marks its position as seen
and is flagged in its burst record. A context keeps its values for later retransmissions. It is
cleared only when a descriptor opens it for a new block, and the controller frees it by a register
write once it is no longer needed. When the last burst position of an RLC block
has been seen (added, dropped or mismatched), the context leaves as a block record in mother-code
order (1,836 values, 230 beats at MCS-9). A slot is freed when both the combiner and the output
stage are done with it.

The descriptor must name the puncturing scheme and the block before the radio block arrives. The
RLC/MAC header that gives the BSN and the scheme is interleaved over all four bursts and is decoded
south of the block, so a descriptor armed ahead of a retransmission can be wrong. The design
combines under the controller's descriptor, and this limitation is open (:doc:`design_review`,
item S1).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Module
     - Contents
     - Cells
   * - ``engine`` (x3)
     - Sample fetch (read-only crossbar master), five-tap least-squares channel estimate for the
       GMSK and 8PSK derotations, blind detection by estimate quality, complex prefilter,
       soft-output decision-feedback trellis (16 states GMSK, 8 states 8PSK), traceback with
       reliability update through its 64x64 path memory, soft-value link to the combiner
     - 18,000 each
   * - ``xbar``
     - Request mux and read capture register at each bank, central arbiter, read-data mux at each
       master
     - 5,300
   * - ``scheduler``
     - Burst table (slot state, deadline, carrier, timeslot, training code, burst position,
       modulation), free list, earliest-deadline selection, deadline drops and lateness
     - 5,700
   * - ``intake``
     - AXI4-Stream slave with skid register, header check, slot allocation, queue writes
     - 700
   * - ``combiner``
     - Soft-value write-back from the engine links, 16 stream descriptors, 16 contexts, position
       generator by MCS and puncturing scheme, read-modify-write pipeline, context clear
     - 7,900
   * - ``soft_out``
     - Burst-record and block-record reader, 256x32 output buffer, AXI4-Stream master with skid
       register
     - 900
   * - ``regs``, ``reg_port``
     - Register file on ``clk_core``, four-phase handshake front end on ``clk_reg``, crossings
     - 1,400
   * - ``jtag_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST instructions
     - 300
   * - ``mbist``
     - One March C- controller for all 12 macros, broadcast controls, pattern and compare logic at
       each macro, pass and fail per macro
     - 200
   * - Wrappers
     - ``sram_512x64``, ``sram_64x64``, ``sram_256x32``, ``clock_gate``, ``clock_mux``,
       ``sync_cell``, ``reset_sync``
     -

The cell counts are those of the frozen RTL synthesized with its hierarchy kept, buffers and ties
left out. The flat synthesis of the frozen RTL has 72,082 cells, with every RTL register kept as a
flip-flop of its own name so that the netlist can be compared with the RTL register by register. The first plan put the block at
about 33,500 cells, with 7,500 for an engine. The engines came out at about 18,000 cells each,
because the Levinson recursion, the on-the-fly prefilter and the pipelined 16-state trellis need far
more registers and adders than that estimate allowed, so the planned size was corrected to the
measured one and the engine count kept at 3. The BIST compare logic of each macro is counted in the unit that holds the macro.

Throughput
----------

A TDMA frame of 4.615 ms is 540,000 cycles of ``clk_core`` (539,955 rounded). Thirty-two carriers
of eight timeslots bring 256 bursts a frame. An engine must finish an 8PSK burst, from dispatch to
the last link beat, within 5,400 cycles, so it carries 100 bursts a frame, and three engines carry
300. The load is then 256 of 300, which leaves 15% to spare.

Three is the only count that fits. Two engines carry 200 bursts a frame against the 256 needed, and
four would need a thirteenth macro for the fourth path memory.

The sustained-workload run, ``+test=workload``, offers 32 carriers by 8 timeslots of 8PSK bursts at
on-air timing for one frame after a warm-up, with some IR streams whose four bursts come in
successive timeslots. It must show a longest dispatch-to-write-back time of at most 5,400 cycles for
an 8PSK burst, no missed deadline, and at least 256 bursts of the measured frame finished before
their deadlines.

The engine's design budget is about 4,630 cycles an 8PSK burst:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Channel estimate for both modulation hypotheses
     - 300
   * - Prefilter
     - 800
   * - Trellis, two half-bursts of 61 symbols at 24 cycles a symbol (four branch-metric units)
     - 2,928
   * - Traceback, soft values and link
     - 600
   * - Total
     - 4,628

The RTL takes 4,327 cycles for the longest 8PSK burst of the sustained run. The engine chapter
gives its schedule by phase.

Samples are not held in the engine, because 157 samples of 20 bits would cost about 3,100
flip-flops an engine. They are read from the queue as needed. Each half-burst is equalized outward
from the training sequence and traced back before the other half starts, so the 64-word path memory
holds one half-burst.

The burst queue holds 36 bursts, one timeslot of 32 carriers and four more.

Deadlines
---------

The header's deadline field counts ``clk_core`` cycles from the cycle in which the header beat is
accepted. The scheduler keeps a free-running 21-bit counter, ``now``, which the core reset clears.
At acceptance the absolute deadline is ``now`` plus the field, modulo 2\ :sup:`21`, so the deadline
needs no time base shared with the down-converter. A comparison with ``now`` is a signed difference
modulo 2\ :sup:`21`, which is right while the two times lie less than 2\ :sup:`20` cycles apart.

The queued burst with the earliest absolute deadline goes to an idle engine, the lowest-numbered
idle engine first. Between equal deadlines the lowest slot number goes first. A queued burst for
which ``now`` minus the absolute deadline is zero or more is dropped: its slot is freed, it is
counted, and the combiner marks its burst position as seen. A dropped burst gives no record. A burst
written back when ``now`` minus the absolute deadline is greater than zero is late. It is counted,
and its burst record carries the late flag.

A burst whose deadline has passed is dropped, never dispatched, even with an engine idle. A queued
burst is dropped when the earliest-deadline search next visits its slot, which it does once every 39
cycles. A burst queued before ``now`` reaches its deadline is therefore dropped at most 39 cycles
after ``now`` reaches it.

Neither a sender that pauses inside a burst nor a stalled output can make a comparison wrap. The
intake counts a burst's age from the acceptance of its header, saturating at 2\ :sup:`20` cycles,
and a burst whose deadline has passed by the time it is queued is queued with ``now`` as its
absolute deadline, so it is dropped. Each engine compares ``now`` with its burst's deadline in every
cycle from dispatch to write-back and keeps the result in a late bit, and it counts the cycles of
that run, saturating at 65,535. A burst held back by the output is therefore late and counted
however long it waits, and MAX_CYCLES_8PSK and MAX_CYCLES_GMSK saturate.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 30

   * - Memory
     - Macro
     - Count
     - Use
   * - Burst queue Q0 to Q3
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - Nine 54-word slots a bank, 36 slots
   * - Combining store C0 to C3
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - Four 115-word contexts a bank, 16 values a word
   * - Path memory P0 to P2
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 3
     - One symbol a word, with decision and reliability for each state (GMSK 16 x (1 + 3) bits,
       8PSK 8 x (3 + 5) bits), one half-burst of 61 symbols
   * - Output buffer OB
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - One block record of up to 231 beats, or several burst records

The crossbar addresses the eight 512x64 banks with 12 bits, ``{bank[2:0], word[8:0]}``. Banks 0 to 3
are Q0 to Q3, and banks 4 to 7 are C0 to C3. Slot ``s`` (0 to 35) lies in bank ``s % 4`` from word
``(s / 4) * 54``. Its word 0 is the header beat as received and words 1 to 53 the sample beats. The
soft values are written back over words 1 and on (words 1 to 22 for 348 values, 1 to 8 for 116).
Context ``c`` (0 to 15) lies in bank ``4 + c % 4`` from word ``(c / 4) * 115``. Its 1,840 values
hold the mother-code block, value ``m`` at word ``m / 16``, position ``m % 16``.

Every macro is behind its wrapper, with ``A_DLY`` tied to 1 and ``A_BM`` tied high, since every
write is a whole word. The 512x64 gives data 6.56 ns after its clock at the slow corner, so its
output goes straight into a capture register placed at its pins, and nothing else reads the macro
pins. Memory BIST compares from the same register.

Crossbar and read latency
-------------------------

The crossbar joins six masters to the eight banks. Connectivity follows the data flow.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Master
     - Index
     - Queue banks Q0 to Q3
     - Combining banks C0 to C3
   * - ``intake``
     - 0
     - Write
     -
   * - ``combiner``
     - 1
     - Read and write
     - Read and write
   * - ``soft_out``
     - 2
     - Read
     - Read
   * - ``engine`` 0 to 2
     - 3 to 5
     - Read
     -

Engines only read, so their request buses are about 13 bits wide, and their soft values reach the
combiner over the 16-bit links. The arbiter grants each bank to one master a cycle, round robin among
the masters that request it. Accesses to a bank are performed in grant order, and the responses to
one master return in the order of its requests. Writes get no response.

A read without contention takes three cycles:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 0
     - The master's request register is loaded. During the following cycle the arbiter grants the
       bank, the grant travels to the bank and back to the master, and the bank's mux presents
       address and control to the macro.
   * - 1
     - The macro samples the request.
   * - 2
     - The capture register at the bank loads the read data.
   * - 3
     - The master's response register loads the data across the strip. The response is valid in
       cycle 3.

The bound is five cycles. The two spare cycles are margin and are not spent on pipelining the
buses. An assertion in ``xbar`` and a formal proof of the unit hold the latency at three cycles.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``clk_core``
     - 117 MHz
     - 8.547 ns
     - Nine times the card's 13 MHz reference
   * - ``clk_reg``
     - 39 MHz
     - 25.641 ns
     - Card controller, asynchronous to ``clk_core``
   * - ``tck``
     - 20 MHz
     - 50 ns
     - Test access port, asynchronous

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 44

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
     - Use
   * - ``func``
     - 0
     - 0
     - 117 MHz
     - Operation
   * - ``shift``
     - 1
     - 1
     - 25 MHz (40 ns)
     - Scan shift
   * - ``mbist``
     - 1
     - 0
     - 117 MHz
     - Memory BIST, and scan capture at the full clock rate

Every mode's constraints create all three clocks and set ``test_mode`` and ``scan_en`` by case
analysis. With ``test_mode`` at 1 the ``clk_reg`` domain is clocked from ``clk_core`` through the
DFT clock mux (``clock_mux``), so one clock shifts every chain, and the ``mbist`` mode also times
scan capture, including the paths between the ``clk_reg`` domain and the core.
``test_mode`` may change only while ``rst_core_n`` and ``rst_reg_n`` are both asserted, because a
change while both clocks run can cut a ``clk_reg`` pulse short at the mux.

``clk_core`` enters at the north centre and drives a trunk of large buffers along the centre line of
the band, east and west. Leaf clusters have at most 8 sinks, the fanout limit of the kit's Liberty.
Macro clock pins are taken from the trunk ahead of the registers, 0.5 to 0.7 ns early. This gives
the 512x64 read path more time and meets the macros' input hold (up to 0.98 ns on ``A_DIN`` at the
slow corner) with little padding. Each macro's branch of delay stages is sized with the tree on
placement estimates and trimmed again on the routed extraction by every ECO session. A macro
behind a clock gate whose branch falls short of the window on the gate's output gets a copy of
the gate of its own, clocked from further up the tree.
``clk_reg`` and ``tck`` have small trees in the control group. In the register port's tree, a
branch that no clock gate drives gets a delay cell that brings it to the port's mean arrival.

Unit-level clock gates are ``clock_gate`` instances on ``sg13g2_slgcp_1``, one for each engine, the
combiner, ``soft_out``, the intake, ``mbist`` and each bank port. Register-level gates are inferred
in synthesis. Every gate's test enable is ``scan_en``. Every gate in front of a capture register, a
path memory or the output buffer is also opened while memory BIST runs, since the crossbar grants
nothing then.

Clock domains and crossings
---------------------------

Every synchronizer is a ``sync_cell`` instance of two flip-flops. Each reset is asserted
asynchronously and released synchronously by a ``reset_sync`` in its own domain, which
``test_mode`` bypasses. ``trst_n`` is asserted asynchronously and released by a ``reset_sync`` on
``tck``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signal
     - From, to
     - Scheme
   * - Register request
     - ``clk_reg`` to ``clk_core``
     - Four-phase level handshake. The request level is synchronized, and address, data and
       direction are held stable by the protocol. The held flip-flops have no reset.
   * - Register answer
     - ``clk_core`` to ``clk_reg``
     - The acknowledge level is synchronized, and the read data is held.
   * - Interrupt
     - ``clk_core`` to ``clk_reg``
     - Level, synchronized.
   * - Core reset state
     - ``clk_core`` to ``clk_reg``
     - Synchronized. It clears the ``clk_reg`` half of the register crossing and holds ``reg_ack``
       low.
   * - Register-port reset
     - ``clk_reg`` to ``clk_core``
     - Synchronized. It clears the core half of the register crossing.
   * - BIST start
     - ``tck`` to ``clk_core``
     - Synchronized level handshake.
   * - BIST status
     - ``clk_core`` to ``tck``
     - Held status, read after a synchronized handshake.
   * - ``test_mode``, ``scan_en``
     - Static
     - Held by case analysis in each mode.

The core half of the register crossing clears synchronously from its synchronized reset and takes
no new request until the clear has finished. An access under way when either reset is asserted
therefore either completes intact or has no effect, and never writes a core register with a partly
cleared address or data.

Resets
------

Each reset acts on its own domain. Its effect alone, with the other domains running, is given
below. Every port that belongs to a domain in reset accepts no transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - ``rst_core_n`` alone
     - ``rst_reg_n`` alone
     - ``trst_n`` alone
   * - ``s_axis_*``
     - ``s_axis_tready`` is 0 during the reset. After it, beats are accepted and dropped up to and
       including the next ``s_axis_tlast``. Bursts in the queue and in the engines are lost.
     - No effect.
     - No effect.
   * - ``m_axis_*``
     - All outputs are 0 during the reset. A record under way is cut off without
       ``m_axis_tlast``. After the reset the first record starts with its status beat.
     - No effect.
     - No effect.
   * - ``reg_*``
     - ``reg_ack`` and ``reg_rdata`` are 0 during the reset. An access not yet acknowledged is
       carried out after the reset on the reset registers and then acknowledged. ``reg_irq`` falls, since the interrupt
       status and enables are cleared.
     - ``reg_ack``, ``reg_rdata`` and ``reg_irq`` are 0 during the reset. An access under way
       either completes intact or has no effect. Afterwards ``reg_irq`` again follows the core's
       interrupt status.
     - No effect.
   * - TAP
     - No effect on the TAP. A BIST run stops. MBIST_STATUS is unchanged, so it reads 0 after a run
       that the reset stopped, since the start cleared it.
     - No effect.
     - The TAP enters Test-Logic-Reset with IDCODE selected, and ``tdo`` is 0. A BIST run goes on,
       and its status can be read afterwards.

A core reset clears every register of the core to its reset value, the burst table, the
descriptors and the ``now`` counter, and marks every context free and sets every transmission
count to 0. It leaves the memory contents as they are. The register-port reset leaves the core
registers, the traffic and the combining as they are. The TAP reset leaves the core and the register
port as they are.

Test
----

Eight scan chains within 5% of each other in length hold every flip-flop of the ``clk_core`` and
``clk_reg`` domains. They are stitched in the flow between ``scan_in[7:0]`` and ``scan_out[7:0]``.
The TAP's flip-flops are left off the chains, so that the TAP keeps working during test. No chain
ends on the first stage of a synchronizer.

Memory BIST runs a March C- test on all 12 macros through their BIST ports at 117 MHz. One
controller broadcasts a few controls, which are registered at each macro before use, and each macro
compares its read data with the expected background from its capture or read register and keeps a
sticky fail flag. BIST is started and read through the TAP. The TAP accepts the start only while
``test_mode`` is 1, since a run overwrites the queued bursts and the contexts. The core must be
reset after a run before traffic resumes.

Floorplan
---------

The block is a 4:1 strip, with the front end on the north and the channel decoder on the south.
Utilization is standard-cell area (without fill or decap) over the core area not covered by macros,
and is 52% at the floorplan after scan replacement. The core area is therefore the macro area plus
the cell area divided by 0.52.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Macros
     - Count
     - Area (um2)
   * - 512x64, 784.48 x 191.34 um
     - 8
     - 1,200,819
   * - 64x64, 784.48 x 64.36 um
     - 3
     - 151,467
   * - 256x32, 416.64 x 118.78 um
     - 1
     - 49,488
   * - Total
     - 12
     - 1,401,775

The first plan, with 0.70 mm2 of cells, gave a core of 1,401,775 + 700,000 / 0.52 = 2,747,929 um2
and a die of about 3,365 by 841 um. The outline was recomputed from each synthesis until RTL freeze
and is now fixed. It was sized from the synthesis of the first full pass, 1,520,768 um2 of cells
after scan replacement, so the core needs 1,401,775 + 1,520,768 / 0.52 = 4,326,329 um2. Rounded to
whole rows and sites of a 4:1 strip, the core is 273 rows of 3.78 um by 8,740 sites of 0.48 um,
4,195.20 by 1,031.94 um. With margins of 24 sites and 3 rows the die is 4,218.24 by 1,054.62 um,
4.449 mm2. The utilization at the floorplan is 51.95% for that synthesis and 52.01% for the frozen
RTL.

The eight banks form two rows of four along the length, the queue row against the north edge and
the combining row against the south edge, with their pin edges facing the middle band. A row of four
banks is 3,138 um long, which leaves 1,057.28 um of gaps in a row of the outline. The widest
gap, in the middle of each row, is the pin channel for ``s_axis_*`` on the north and ``m_axis_*`` on
the south. The rows set two minimums on the cell area:

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 40

   * - Cells (mm2)
     - Core (mm2)
     - Core width (um)
     - Consequence below it
   * - 0.61
     - 2.575
     - 3,239 (100 um of gaps)
     - The intake and output pins cross the bank rows on TopMetal1 instead of using channels.
   * - 0.527
     - 2.415
     - 3,138 (no gap)
     - Four banks no longer fit in a row. The floorplan is re-planned before RTL freeze.

The outline script computes the gaps and stops when a row cannot hold four banks with their halos
and the pin channel.

The middle band is about 650 um high (1,032 um less two rows of 191 um and their halos). From west to east it holds
the control group (register port, TAP, BIST controller, scan pins), engine 0, the hub (intake,
scheduler, arbiter, combiner, ``soft_out`` and the output buffer), engine 1 and engine 2. The path
memories and the output buffer stand in one row 20 um above the combining banks' port row (10 um
of cell rows and the macros' halo), with their pins facing north, and each engine's region starts just above its memory. Only
TopMetal1 crosses a memory from south to north, so no engine cell is placed south of its memory.
Each group's width is its cell area over the height of band that it can use, so that the engines,
which lose the memory row, get wider parts than the hub. The bank ports (request mux and capture
register) sit in a narrow row along each bank's pin edge. Engine regions are held by placement regions found by
instance name.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - North, centre
     - ``clk_core``, ``rst_core_n``, ``s_axis_*``
   * - South, centre
     - ``m_axis_*``
   * - West
     - ``clk_reg``, ``rst_reg_n``, ``reg_*``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - East
     - None

Signals use Metal1 to TopMetal1, and TopMetal2 belongs to the chip. The banks block Metal1 to
Metal4, so the crossbar buses run the length on Metal5 over the bank rows and the band, and reach
the band from over a bank on TopMetal1. The busiest cut, between the hub and engine 1, carries about
680 wires: four queue read buses, the request buses of the combiner and the intake, two combining
read buses, the engine requests and links, the grants and the BIST controls. The band offers about
685 Metal5 tracks after the grid, and each bank row about 180 usable wires, because every wire over
a bank needs TopMetal1 descents at a pitch of 4.56 um. Global routing is judged on that cut before
detailed routing is started.

Power grid and IR budget
------------------------

The supply comes from the chip's TopMetal2 straps at five taps per rail. Each tap is a TopMetal1 pin
of at least 10 by 20 um on a strap of its rail, near x = (2k + 1) W / 10 for k = 0 to 4, where W is
the block's width, at mid-height of the core. These ten points are the supply sources for sign-off.

The grid has Metal1 rails, TopMetal1 straps in ``VDD`` and ``VSS`` pairs at about 50 um pitch over
the whole core, and Metal5 straps across the band and over each macro to reach its Metal4 supply
pins. Metal5 straps take no more than a quarter of the Metal5 tracks, since the crossbar needs the
rest. ``VDDARRAY`` joins ``VDD``.

Static IR drop must stay within 24 mV (2% of 1.2 V) on each rail at 1.25 times the power-virus
power. Drop is linear in current, so the limit at the power-virus power itself is 19.2 mV, 1.6%,
read at the typical corner. The factor of 1.25 covers simulated activity that falls short of
silicon. The power-virus run switches all three trellises, every bank and the clock tree together,
and must draw at least 1.3 times the power of the sustained workload. The project's IR script holds
the sustained, power-virus and memory BIST activities, each scaled by 1.25, to 24 mV.

Timing budgets at the slow corner
---------------------------------

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the fast corner as
well. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns. A register's setup is taken as
0.15 ns. The macro figures are from the slow Liberty of the 512x64.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Path
     - Derivation (ns)
     - Left for logic and wire
   * - 512x64 read into the capture register
     - 8.547 - 6.56 x 1.05 - 0.26 - 0.15, plus the early macro clock of 0.5 to 0.7
     - 1.25 ns, 1.75 to 1.95 ns with the early clock
   * - Request register to macro (arbiter, grant, cross-strip wire, mux)
     - 8.547 - 0.26 - 0.97 (setup on ``A_MEN`` and ``A_WEN``), less the early macro clock of 0.5 to
       0.7
     - 6.62 to 6.82 ns
   * - Capture register to master across the strip
     - 8.547 - 0.26 - 0.15
     - 8.14 ns
   * - Intake input to its first register
     - 8.547 - 3.4 - 0.26 - 0.15
     - 4.74 ns
   * - Last register to soft output
     - 8.547 - 3.8 - 0.26
     - 4.49 ns
   * - Register port input to its first register
     - 25.641 - 12.8 - 0.26 - 0.15
     - 12.43 ns
   * - Register port output, ``reg_irq`` included
     - 25.641 - 12.8 - 0.26
     - 12.58 ns
   * - Hold on ``A_DIN``
     - 0.98 + 0.05, less the early macro clock of 0.5 to 0.7
     - 0.33 to 0.53 ns of data delay to be added

The intake budget of 3.4 ns applies to both directions of the intake interface, and the output
budget of 3.8 ns to both directions of the soft-output interface. Intake and output paths start or
end at registers next to the pins.
