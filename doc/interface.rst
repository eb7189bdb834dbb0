Interface
=========

The block has an AXI4-Stream intake from the down-converter, an AXI4-Stream soft-value output to the
channel decoder, a register port for the card controller, a JTAG test access port and the scan
ports. The design behind them is described in :doc:`specification`, which also gives what each reset
alone does at every port (section Resets).

Ports
-----

The reset value is the value that an output holds while the reset of its own domain is asserted.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 12 10 47

   * - Port
     - Dir.
     - Width
     - Clock
     - Reset value
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 117 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - Core reset, active low, asserted asynchronously and released on ``clk_core``
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_core``
     -
     - Intake beat, header or samples
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     -
     - Intake beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     -
     - Last beat of a burst
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - 0
     - Intake beat accepted where ``s_axis_tvalid`` is also 1
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk_core``
     - 0
     - Output beat, status or eight soft values
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - 0
     - Output beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - 0
     - Last beat of a record
   * - ``m_axis_tuser``
     - out
     - 9
     - ``clk_core``
     - 0
     - Record type and channel or context, constant over a record
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     -
     - Output beat taken where ``m_axis_tvalid`` is also 1
   * - ``clk_reg``
     - in
     - 1
     -
     -
     - Register-port clock, 39 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     -
     - Register-port reset, active low, asserted asynchronously and released on ``clk_reg``
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     -
     - Access request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     -
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     -
     - Byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     -
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - 0
     - Access done, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - 0
     - Read data, valid while ``reg_ack`` is 1 after a read
   * - ``reg_irq``
     - out
     - 1
     - ``clk_reg``
     - 0
     - Interrupt, active high, level
   * - ``tck``
     - in
     - 1
     -
     -
     - Test clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     -
     - TAP reset, active low
   * - ``tms``
     - in
     - 1
     - ``tck``
     -
     - Test mode select
   * - ``tdi``
     - in
     - 1
     - ``tck``
     -
     - Test data in
   * - ``tdo``
     - out
     - 1
     - ``tck``, falling edge
     - 0
     - Test data out, 0 outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Test configuration, static in each mode
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     -
     - Scan shift enable, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     -
     - Scan chain outputs, 0 in the RTL and stitched in the flow. Valid only while the chains
       shift; in functional use a chain's last flip-flop can be in the ``clk_reg`` domain

``reg_rdata`` is 0 during either reset, because the register-port logic is held in reset by the core's reset as well as its own. This keeps ``reg_ack`` from acknowledging an access that the core reset has already discarded.

Intake stream
-------------

The intake follows the AXI4-Stream rules. A beat is transferred at a rising edge of ``clk_core``
where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1, and the sender holds a beat until it is
taken. A burst is 54 beats: one header beat, then 53 sample beats. ``s_axis_tlast`` is 1 on beat 54
only.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [4:0]
     - carrier
     - Carrier, 0 to 31
   * - [7:5]
     - timeslot
     - Timeslot, 0 to 7
   * - [10:8]
     - tsc
     - Training sequence code, 0 to 7
   * - [12:11]
     - burst_pos
     - Position of the burst in its radio block, 0 to 3
   * - [31:13]
     -
     - Reserved, must be 0
   * - [51:32]
     - deadline
     - Cycles of ``clk_core`` from the cycle in which the header beat is accepted
   * - [55:52]
     -
     - Reserved, must be 0
   * - [63:56]
     - sync
     - Must be 8'hE5

Sample beat ``k`` (0 to 52) carries samples 3k, 3k + 1 and 3k + 2. Sample ``n`` lies at bits
[20m + 19:20m], where m = n - 3k, with I in the low 10 bits and Q in the high 10 bits, both signed
two's complement. Bits [63:60] are 0. The last sample beat carries sample 156 and two padding
samples, which are ignored. The intake does not check bits [63:60] or the padding.

A burst of 157 samples is one normal burst at one sample a symbol: symbols 0 to 2 are tail, 3 to 60
the first data half (58 symbols with the stealing symbol), 61 to 86 the training sequence, 87 to 144
the second data half, 145 to 147 tail and 148 to 156 guard.

A burst is queued only when it is well framed. The following are framing errors:

* a header beat with a sync byte other than 8'hE5, a reserved bit set, or ``s_axis_tlast`` set,
* ``s_axis_tlast`` on a beat before beat 54 (short burst),
* ``s_axis_tlast`` missing on beat 54 (long burst).

On a framing error the intake drops the beat in error and every later beat up to and including the
next beat with ``s_axis_tlast`` set. When the beat in error carries ``s_axis_tlast`` itself, the drop
ends with it. The slot is returned, FRAMING_ERRORS counts one, and IRQ_STATUS bit 0 is set. After a
core reset the intake is in the same dropping state, so it drops every beat up to and including the
next ``s_axis_tlast``, but this drop is not counted and sets no interrupt. Dropped beats need no
slot.

The core's reset synchronizer releases the core at the second rising edge of ``clk_core`` after
``rst_core_n`` rises, and ``s_axis_tready`` rises at the third, whatever ``s_axis_tvalid`` holds. With
``test_mode`` at 1 the synchronizer is bypassed, and ``s_axis_tready`` rises at the first edge.

The first beat after a burst or a drop is taken as a header. It waits, with ``s_axis_tready`` at 0,
until a slot is free, whatever it holds.
``s_axis_tready`` can also be 0 on any beat while an earlier beat waits for its queue bank, and for one
cycle on beat 3 of a burst whose header directly follows the last beat of the burst before it.

Soft values
-----------

A soft value is 4 bits, signed two's complement, from -7 to +7. The value -8 is never produced.
A positive value means a 1 bit, and 0 means no information (punctured or never received). Sums are
clamped to -7 and +7. In a 32-bit output beat, value ``k`` (0 to 7) lies at bits [4k + 3:4k].
Unused values are 0.

A burst's soft values are in symbol order, symbols 3 to 60 and then 87 to 144. GMSK gives one value a
symbol, 116 in all. 8PSK gives three values a symbol, most significant bit first, 348 in all.

Output stream
-------------

The output follows the AXI4-Stream rules. A beat is taken at a rising edge of ``clk_core`` where
``m_axis_tvalid`` and ``m_axis_tready`` are both 1. While ``m_axis_tvalid`` is 1 and
``m_axis_tready`` is 0, ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` hold.

Every record starts with one status beat and continues with data beats of eight soft values each.
``m_axis_tlast`` is 1 on its final beat. Records never interleave.

.. list-table:: ``m_axis_tuser``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [8]
     - Record type: 0 burst record, 1 block record
   * - [7:0]
     - Burst record: {timeslot[2:0], carrier[4:0]}. Block record: {4'b0, context[3:0]}.

A burst record is sent for every equalized burst. It has 44 data beats for 8PSK (the last with 4
values and 4 zeros) or 15 for GMSK (the last with 4 values and 4 zeros).

.. list-table:: Burst record status beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [4:0]
     - Carrier
   * - [7:5]
     - Timeslot
   * - [10:8]
     - Training sequence code
   * - [12:11]
     - Burst position
   * - [13]
     - Detected modulation: 1 8PSK, 0 GMSK
   * - [14]
     - Late: written back after its deadline
   * - [15]
     - Combined: matched an armed descriptor and was added into its contexts
   * - [16]
     - Mismatch: detected as GMSK against the 8PSK MCS of its descriptor at a position not yet seen
   * - [31:17]
     - 0

A block record is sent when an RLC block is closed (section IR descriptors). Its data beats hold the
context's N values in mother-code order, where N is the mother-code length of the MCS given in
:doc:`combining`. There are N / 8 beats, rounded up, and the unused values of the last beat are 0. At
MCS-9 N is 1,836, giving 230 data beats, the last with 4 values.

.. list-table:: Block record status beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [3:0]
     - Context
   * - [7:4]
     - MCS, 5 to 9
   * - [11:8]
     - Transmissions added, saturating at 15
   * - [31:12]
     - 0

The transmission count is cleared with the context when a descriptor opens it for a new block, and
counts one at each close of the RLC block in which at least one burst was added into the context.

Burst records leave in the order in which the engines' write-backs finish, which need not be the
order of arrival. A block record leaves right after the burst record of the burst that closed it.
A block closed by a dropped burst, which has no record, leaves after the record under way.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. Accesses are carried out one at a time.

1. The controller raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and
   holds them stable until ``reg_ack`` rises.
2. The block carries out the access in the core and raises ``reg_ack``. After a read, ``reg_rdata``
   holds the data while ``reg_ack`` is 1.
3. The controller lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next ``reg_req`` may rise only after ``reg_ack`` is 0.

Every access is acknowledged. ``reg_addr`` is a byte address, and bits [1:0] are ignored. A read of
an unmapped address returns 0, and a write to one is ignored, as is a write to a read-only register.
Reads have no side effects. A read returns the register as it stands in the ``clk_core`` cycle in
which the core carries it out.

After ``rst_reg_n`` or ``rst_core_n`` is released, the port takes a request only once its own reset
synchronizer has released it and the core half has reported its clear back across the crossing. For
a request raised in the first ``clk_reg`` cycle after the release, ``reg_ack`` rises at the 13th
rising edge of ``clk_reg`` after the release, counting the first edge after the release as the
first, so the controller first samples it 1 at the 14th. This holds when ``clk_core`` runs at exactly
three times the frequency of ``clk_reg``, as at the nominal frequencies. At other ratios of two or
more ``reg_ack`` rises at the 12th to 14th edge, counted the same way, and the controller first
samples it 1 at the 13th to 15th, since the crossing samples on both clocks.

With ``test_mode`` at 1 the port is clocked from ``clk_core`` through the DFT clock mux, and its
inputs and outputs are timed on ``clk_core``. ``clk_reg`` is not used then and may be stopped.

Registers
---------

Access types: RO read only, RW read and write, WO write only (reads 0), W1C write 1 to clear a bit,
WC any write clears.

Bits that a register's table does not define read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x4551_5003
     - Block identity
   * - 0x0004
     - STATUS
     - RO
     - 0x0000_9000
     - Fields below
   * - 0x0008
     - IRQ_STATUS
     - W1C
     - 0
     - Interrupt events, table below
   * - 0x000C
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits, each enabling ``reg_irq`` for its event
   * - 0x0010
     - FRAMING_ERRORS
     - WC
     - 0
     - Framing errors, 16 bits, saturating
   * - 0x0014
     - DROPPED_BURSTS
     - WC
     - 0
     - Bursts dropped in the queue at their deadlines, 16 bits, saturating
   * - 0x0018
     - LATE_BURSTS
     - WC
     - 0
     - Bursts written back after their deadlines, 16 bits, saturating
   * - 0x001C
     - BURSTS_DONE
     - WC
     - 0
     - Bursts written back, 32 bits, wrapping
   * - 0x0020
     - MAX_CYCLES_8PSK
     - WC
     - 0
     - Longest time from dispatch to write-back of an 8PSK burst, in cycles, 16 bits, saturating
   * - 0x0024
     - MAX_CYCLES_GMSK
     - WC
     - 0
     - The same for GMSK
   * - 0x0028
     - MISMATCHES
     - WC
     - 0
     - Bursts detected as GMSK against an 8PSK descriptor at a position not yet seen, 16 bits,
       saturating
   * - 0x0100 + 4d
     - DESC[d]
     - RW
     - 0
     - Stream descriptor d, for d = 0 to 15
   * - 0x0200
     - CTX_FREE
     - WO
     -
     - A write frees the context named by bits [3:0]
   * - 0x0204
     - CTX_USED
     - RO
     - 0
     - [15:0] one bit a context, 1 while used

.. list-table:: STATUS
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [3:0]
     - Engines busy, one bit an engine (bits beyond ``NUM_ENGINES`` are 0)
   * - [9:4]
     - Slots holding a burst that waits for an engine
   * - [15:10]
     - Free slots, 36 after reset
   * - [31:16]
     - Contexts used, as CTX_USED

``reg_irq`` is 1 while any bit of IRQ_STATUS is set whose IRQ_ENABLE bit is also set. It is made in
the core and synchronized into ``clk_reg``, so it follows a change of either register within three
cycles of ``clk_reg``.

.. list-table:: Interrupt bits
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set when
   * - 0
     - A framing error is detected
   * - 1
     - A queued burst is dropped at its deadline
   * - 2
     - A burst is written back after its deadline
   * - 3
     - A burst at a position not yet seen is detected as GMSK against an 8PSK descriptor
   * - 4
     - A descriptor write is refused as bad
   * - 5
     - The last beat of a block record is taken at the output

IR descriptors
--------------

.. list-table:: DESC[d]
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - [0]
     - armed
     - Write 1 to arm. Cleared by the block when burst position 3 has been seen.
   * - [5:1]
     - carrier
     - Carrier to match
   * - [8:6]
     - timeslot
     - Timeslot to match
   * - [12:9]
     - mcs
     - MCS, 5 to 9
   * - [14:13]
     - scheme0
     - Puncturing scheme of RLC block 0: 0 P1, 1 P2, 2 P3
   * - [16:15]
     - scheme1
     - Puncturing scheme of RLC block 1, at MCS-7 to MCS-9 only
   * - [20:17]
     - context0
     - Context of RLC block 0
   * - [24:21]
     - context1
     - Context of RLC block 1, at MCS-7 to MCS-9 only
   * - [25]
     - new0
     - RLC block 0 is a new block: its context is cleared before anything is added
   * - [26]
     - new1
     - The same for RLC block 1
   * - [30:27]
     - seen
     - Burst positions seen, one bit a position. Read only, cleared by a write.
   * - [31]
     -
     - 0

A write stores bits [26:0] and clears the seen bits. A write that arms a descriptor is refused as
bad when the MCS is outside 5 to 9, a scheme in use is 3, or a scheme in use is P3 at MCS-5 or
MCS-6. A bad descriptor is stored with armed at 0 and sets IRQ_STATUS bit 4. The fields of RLC block
1 are stored but not used at MCS-5 and MCS-6. Both RLC blocks may name one context, and their values
are then added into it in turn.

A burst matches descriptor d when d is armed and its carrier and timeslot equal the burst's. Of
several matching descriptors the lowest index wins, and the others take no part in that burst. A
matching burst at a position not yet seen is added into its contexts by the rules of
:doc:`combining` and marks its position seen. A matching burst at a position already seen adds
nothing. A matching burst at a position not yet seen that is detected as GMSK against the
descriptor's 8PSK MCS adds nothing, marks its position seen, counts in MISMATCHES, sets IRQ_STATUS
bit 3 and carries the mismatch flag in its record. A burst dropped in the queue marks its position
seen in the descriptor that its carrier and timeslot match.

An RLC block is closed when the last burst position that carries it has been seen, by an add, a
drop or a mismatch. Its context then leaves as a block record. A new block's record holds only what
its own bursts added. The descriptor is disarmed when position 3 has been seen. A rewrite of an armed
descriptor replaces it, and an RLC block still open under the old contents is not closed and sends
no record, while the values already added stay in its context.

Values stay in a context until a later descriptor opens it as a new block. A CTX_USED bit is set
when its context is cleared for a new block and cleared only by a CTX_FREE write. The bits are
bookkeeping for the controller. After memory
BIST the contexts hold test patterns, so each must be opened as a new block before it is combined.

JTAG test access port
---------------------

The TAP follows IEEE 1149.1. The instruction register has 4 bits and captures 4'b0001. Data and
instructions shift least significant bit first, and ``tdo`` changes on the falling edge of ``tck``.
After ``trst_n`` or the Test-Logic-Reset state the instruction register holds IDCODE. Codes not
listed select BYPASS. ``trst_n`` is released through a reset synchronizer on ``tck``, so the TAP stays
in Test-Logic-Reset at the first two rising edges of ``tck`` after ``trst_n`` rises and follows
``tms`` from the third. With ``test_mode`` at 1 the synchronizer is bypassed, and the TAP follows
``tms`` from the first edge.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - DR bits
     - Function
   * - 4'b0001
     - IDCODE
     - 32
     - Captures 32'h1EC5_E00F.
   * - 4'b1000
     - MBIST_START
     - 1
     - Captures 0. Update-DR with 1 starts memory BIST when ``test_mode`` is 1 and no run is under
       way. It is ignored otherwise.
   * - 4'b1001
     - MBIST_STATUS
     - ``NUM_ENGINES`` + 11 (14 with three engines)
     - Captures [0] done, [1] pass on all macros, [``NUM_ENGINES`` + 10:2] fail per macro in the
       order Q0 to Q3, C0 to C3, P0 to P(``NUM_ENGINES`` - 1), OB. The TAP holds the result of the
       last completed run, so it can be read after the core reset that must follow a run. A new
       start or ``trst_n`` clears it.
   * - 4'b1111
     - BYPASS
     - 1
     - Captures 0.

A start clears the status, and done rises when the run has finished. A run takes 8,344 cycles of
``clk_core`` (71.3 us at 117 MHz). March C- makes ten accesses to each word, one a cycle, over 64,
256 and 512 words in turn, and each of the three passes ends with 8 cycles in which the compares
settle. Within a pass every word is written before it is read, so the result does not depend on
what the macros held before the run. The start and done each pass a two-stage synchronizer. The run
therefore begins on the third ``clk_core`` edge after Update-DR, and done is captured from the
fourth ``tck`` edge after the run ends. A core reset clears the controller's own result but not
the copy that the TAP holds, so MBIST_STATUS reads the same before and after that reset.

Concurrent requests
-------------------

Wherever two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two crossbar masters request one bank in the same cycle
     - The bank is granted round robin among the requesting masters, one a cycle. Each master's
       responses return in the order of its requests. Between masters the order of responses
       follows the grants.
   * - A write and a read of one queue or context word
     - They are carried out in grant order. A read granted after the write returns the written data.
   * - Descriptor write while a burst that it matches is combined
     - The burst uses the descriptor as the combiner reads it when the burst's combining starts,
       which is after the burst's write-back. The combiner reads the descriptor in the cycle after
       the burst's match and repeats the match when a descriptor write lands in its cycle, so the
       match and the read see one table. A write that lands before the read governs the
       burst, so a descriptor written before the burst's header beat is sent always does. A write
       that lands later governs only later bursts, and wins over the seen bit and the disarming that
       the burst under way would have set. The burst under way still closes its RLC block and sends
       its block record under the contents it read. A dropped burst waiting for the descriptor is
       discarded by a write that lands before its own read of the descriptor.
   * - Two armed descriptors with the same carrier and timeslot
     - The lowest index wins. The other is left as it is.
   * - Two armed descriptors naming one context
     - Not checked. Bursts are added in the order in which they are combined.
   * - Bursts of one transmission combined out of arrival order
     - A burst combined after position 3 of its radio block has been seen finds the descriptor
       disarmed, so it adds nothing and carries combined 0. At MCS-8 and MCS-9 a position 0 combined
       after position 1 is still added into block 0's context, after that block's record has left.
       The bursts of a radio block arrive a TDMA frame apart, so this needs deadlines that reverse
       them or an output stall of milliseconds.
   * - CTX_FREE for a context that an armed descriptor names
     - The CTX_USED bit is cleared. Combining under the descriptor goes on, and the block record is
       sent as usual.
   * - CTX_FREE in the cycle in which the combiner clears that context for a new block
     - The clear wins, and the CTX_USED bit is 1.
   * - IRQ_STATUS write of 1 and a new event on that bit in the same cycle
     - The set wins, and the bit stays 1.
   * - Counter clear and an increment in the same cycle
     - Both take effect: the counter reads 1. A MAX_CYCLES register takes the new burst's figure.
   * - Register read and a change by the core in the same cycle
     - The read returns the value before the change.
   * - Register access while ``rst_core_n`` is asserted
     - ``reg_ack`` stays 0. An access whose ``reg_ack`` had already risen is complete. One not yet
       acknowledged is carried out once the core is out of reset, on the reset registers, and is
       then acknowledged. An access that starts in the first ``clk_reg`` cycle
       after the reset ends is treated alike.
   * - Register access while ``rst_reg_n`` is asserted
     - ``reg_ack`` stays 0. A write under way either completes intact or has no effect, depending on
       how far the core half had got, so the controller reads the register back. A read has no
       effect. An access that starts in the first ``clk_reg`` cycle after the reset ends is carried
       out normally.
   * - ``s_axis`` beats during a core reset
     - None is accepted, since ``s_axis_tready`` is 0. After the reset the beats up to and including
       the next ``s_axis_tlast`` are accepted and dropped.
   * - Header beat with no slot free
     - ``s_axis_tready`` stays 0 until a slot is freed.
   * - ``m_axis_tready`` low during a record
     - The beat holds for as long as it takes. The output buffer then fills, slots stay in use, and
       queued bursts whose deadlines pass are dropped and counted.
   * - Two records ready together
     - A block record goes first when it was closed by the burst whose record has just ended.
       Otherwise burst records go in write-back order.
   * - MBIST_START while traffic runs
     - Ignored while ``test_mode`` is 0. With ``test_mode`` at 1 the run overwrites every macro, and
       the core must be reset before traffic resumes.
   * - MBIST_START during a BIST run
     - Ignored.
   * - ``trst_n`` asserted during a BIST start
     - A start handed to the core before the reset runs. One still crossing may be lost, which
       MBIST_STATUS shows.
