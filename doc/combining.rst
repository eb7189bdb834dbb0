Combining
=========

The combiner adds the soft values of EGPRS bursts into per-block contexts of the combining store, so
that the channel decoder receives each RLC block with the energy of every transmission. It also writes
every equalized burst back into its slot. The output stage, ``soft_out``, sends each burst as a burst
record and each completed RLC block as a block record. The model ``model/combiner.py`` is bit-exact
with both units.

The rules below are a simplified form of the de-interleaving and de-puncturing of 3GPP TS 45.003,
Channel coding, EGPRS clauses. They keep the standard's structure, which is one or two RLC blocks per
radio block, block-diagonal interleaving over the block's bursts and puncturing schemes that each take
a share of the mother code. The standard's own interleaving and puncturing tables are not reproduced,
so the mother-code order of a block record is the order defined here and not the standard's.

Coding schemes
--------------

Descriptors support MCS-5 to MCS-9, the 8PSK schemes. A burst carries 348 soft values. The first
values are the header part (USF, RLC/MAC header and stealing flags), which is passed to the burst
record only. The rest is the data part.

.. list-table::
   :header-rows: 1

   * - MCS
     - Mother code N
     - Schemes P
     - RLC blocks
     - Bursts per block B
     - Data values of a block per burst K
     - Punctured length L
     - First data value
   * - 5
     - 1,404
     - 2
     - 1
     - 4
     - 312
     - 1,248
     - 36
   * - 6
     - 1,836
     - 2
     - 1
     - 4
     - 312
     - 1,248
     - 36
   * - 7
     - 1,404
     - 3
     - 2
     - 4
     - 153
     - 612
     - 42
   * - 8
     - 1,692
     - 3
     - 2
     - 2
     - 306
     - 612
     - 42
   * - 9
     - 1,836
     - 3
     - 2
     - 2
     - 306
     - 612
     - 42

At MCS-5 and MCS-6 the one RLC block is interleaved over all four bursts. At MCS-7 both blocks are
interleaved over all four bursts, and the data values of a burst alternate between block 0 and
block 1, starting with block 0. At MCS-8 and MCS-9 block ``b`` lies in bursts ``2b`` and ``2b + 1``.

Positions
---------

Let ``q`` be the burst's place within its block: the burst position at MCS-5 to MCS-7, and bit 0 of
the burst position at MCS-8 and MCS-9. The ``k``-th data value of the block in that burst
(``k = 0`` to ``K - 1``) has the punctured index ``i = k * B + q``. Under scheme ``s`` (0 for P1, 1 for
P2, 2 for P3) its mother-code position is

.. math::

   m = \left\lfloor \frac{(i P + s) N}{L P} \right\rfloor

Each scheme therefore takes every P-th position of a uniform grid of ``L * P`` points over the mother
code, starting at ``s``. The ``L`` positions of one scheme are distinct, since consecutive points of one scheme
lie ``N / L`` apart and ``N`` is at least ``L``. At MCS-9 the three schemes together cover the 1,836 positions exactly once, and at the
other schemes they overlap. The model checks distinctness for every MCS, scheme and block.

The hardware computes ``m`` without a divider. It keeps the quotient ``m`` and the remainder ``r``
of ``u * N`` by ``D = L * P`` and steps ``u``. A unit step moves ``u`` by 1 and a value step moves it
by ``B * P``. Each step adds its constants and subtracts ``D`` once from ``r`` when ``r`` reaches
``D``, adding 1 to ``m``. A pass starts at ``u = 0`` and takes ``q * P + s`` unit steps, then one value
step after each data value.

.. list-table::
   :header-rows: 1

   * - MCS
     - D
     - Unit step (m, r)
     - Value step (m, r)
   * - 5
     - 2,496
     - 0, 1,404
     - 4, 1,248
   * - 6
     - 2,496
     - 0, 1,836
     - 5, 2,208
   * - 7
     - 1,836
     - 0, 1,404
     - 9, 324
   * - 8
     - 1,836
     - 0, 1,692
     - 5, 972
   * - 9
     - 1,836
     - 1, 0
     - 6, 0

Stream descriptors
------------------

The card controller writes one of 16 stream descriptors (register ``DESC[d]``) ahead of a radio block
on a channel. A burst matches descriptor ``d`` when the descriptor is armed and its carrier and
timeslot equal the burst's. The lowest matching ``d`` wins.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Armed. Written as 1 to arm, cleared by the hardware when burst position 3 has been seen.
   * - 5:1
     - Carrier
   * - 8:6
     - Timeslot
   * - 12:9
     - MCS, 5 to 9
   * - 14:13
     - Scheme of RLC block 0 (0 P1, 1 P2, 2 P3)
   * - 16:15
     - Scheme of RLC block 1, MCS-7 to MCS-9 only
   * - 20:17
     - Context of RLC block 0
   * - 24:21
     - Context of RLC block 1
   * - 25
     - New block 0, clear its context before the first add
   * - 26
     - New block 1
   * - 30:27
     - Seen mask of burst positions, read only
   * - 31
     - 0

A write replaces the whole descriptor and clears its seen mask. A write with bit 0 set is a bad
descriptor when its MCS is outside 5 to 9, or its block 0 scheme is not defined for the MCS (P3 at
MCS-5 and MCS-6), or its block 1 scheme is 3 at MCS-7 to MCS-9. A bad descriptor is stored unarmed
and sets IRQ bit 4. A write with bit 0 clear raises nothing, whatever the other fields hold.

Combining
---------

A burst's place in its radio block is the ``burst_pos`` field of its header, not a count of bursts.
When a burst matches a descriptor whose seen mask does not yet hold its position, the combiner takes
these steps in order.

1. When the seen mask is empty, each context whose new bit is set is cleared (115 words of zeros).
   That is block 0 at MCS-5 and MCS-6, and blocks 0 and 1 at MCS-7 to MCS-9. The clear sets the
   context's used bit and its transmission count to 0.
2. An 8PSK burst is added into the blocks that it carries. Every data value is added into the
   context value at its position, saturating at -7 and +7. The combiner reads and writes whole words,
   so every value of a rewritten word also passes the clamp. That changes only a -8 left in a context
   that was never cleared.
3. A GMSK burst adds nothing. It counts in ``MISMATCHES``, sets IRQ bit 3 and is flagged in its burst
   record.
4. The position is marked seen. Position 3 disarms the descriptor.
5. The burst record is queued, and then a block record for each block whose last position this was.
   The last position is 3 for every block, except block 0 at MCS-8 and MCS-9, whose last is 1.

A burst whose position is already seen adds nothing and changes nothing. A dropped burst (its deadline
passed in the queue) is treated as a burst that adds nothing, without a record and without a mismatch.
A lost burst, one that never arrives, leaves its position unseen. A block still closes when its last
position is seen, whether by a burst, a drop or a mismatch, so a block with lost or dropped bursts
closes with what was added.

Each context has a transmission count of 4 bits. It is set to 0 by a clear, and it goes up by 1,
saturating at 15, when a block closes after at least one of its bursts was added. A block record is
sent at every close, also when nothing was added. A context keeps its values for retransmissions, which
name it with the new bit clear, until a write to ``CTX_FREE`` clears its used bit. ``CTX_USED`` shows
the used bits.

Records
-------

``soft_out`` sends one record at a time. Records leave in the order in which the combiner finishes its
events. A burst's record comes first, followed by the block records that the burst completed.
``m_axis_tuser[8]`` is 0 for a burst record and 1 for a block record, and ``m_axis_tuser[7:0]`` holds
``{timeslot, carrier}`` or ``{4'b0, context}``.

A burst record is a status beat and then the burst's soft values, eight a beat, 44 data beats at 8PSK
and 15 at GMSK. The last data beat holds four values and four zeros.

.. list-table::
   :header-rows: 1

   * - Bits
     - Burst record status
   * - 4:0
     - Carrier
   * - 7:5
     - Timeslot
   * - 10:8
     - Training sequence code
   * - 12:11
     - Burst position
   * - 13
     - Modulation, 1 for 8PSK
   * - 14
     - Late
   * - 15
     - Combined, the burst was added
   * - 16
     - Mismatch, a GMSK burst against a descriptor at a position not yet seen
   * - 31:17
     - 0

A block record is a status beat and then ``ceil(N / 8)`` data beats that hold the context's first
``N`` values in mother-code order (MCS-5 and MCS-7 176 beats, MCS-8 212, MCS-6 and MCS-9 230). The
last data beat holds four values and four zeros.

.. list-table::
   :header-rows: 1

   * - Bits
     - Block record status
   * - 3:0
     - Context
   * - 7:4
     - MCS
   * - 11:8
     - Transmission count
   * - 31:12
     - 0

Write-back
----------

Each engine link is packed four beats to a 64-bit word and written over words 1 and on of the slot
that the engine was dispatched with. The final word is padded with zeros. ``wb_done`` follows when
the crossbar has taken the final word. The link is held off for one cycle after each word, and while
the word waits for the combiner's request register.

Events and ordering
-------------------

The combiner handles one event at a time. Bursts wait in a queue of four in ``burst_ready`` order. A
drop is matched against the descriptors in the cycle after it arrives and waits as a bit for its
descriptor and position, and waiting drops are handled before waiting bursts. A burst taken from the
queue is matched against the descriptors in the next cycle, and the descriptor that it matched is read
in the cycle after that, which is where its combining starts. The match is repeated while a descriptor
write lands or a drop is being matched in its cycle, so that the match and the read see one table. A
drop taken from its wait reads its descriptor two cycles later in the same way. The combiner stops
taking final write-back words while four bursts are between write-back and ``ir_done``, so the burst
queue cannot overflow. The combiner gives ``soft_out`` a record job only when ``soft_out`` has room,
so a stalled output stream stalls the combiner, the write-back and then the engine links.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - A descriptor is written while a burst that matched it is being combined
     - The burst finishes with the fields that it started with and sends its block records. Its
       position is not marked in the new descriptor, and drops waiting for that descriptor are
       discarded. So is a drop that has been taken from its wait but has not yet read the
       descriptor.
   * - Two descriptors name one context
     - Both add into it, one event after the other. Each clears it at its own first event if its new
       bit is set, and each sends a block record at its own close.
   * - Both blocks of one MCS-7 to MCS-9 descriptor name one context
     - Both blocks add into the context. At MCS-7 block 1 is added after block 0, and two block records
       of the context leave at position 3. The first shows the count after block 0's close, the second
       after block 1's.
   * - A burst is lost
     - Its position stays unseen and the block closes at its last position. A block whose last burst
       is lost does not close, and the descriptor stays armed until it is written again.
   * - A GMSK burst matches an 8PSK descriptor at a position not yet seen
     - Nothing is added. The position is seen, the mismatch is counted and flagged.
   * - A context in use is freed
     - Only the used bit is cleared. Descriptors that name the context go on adding into it and send
       their block records.
   * - A descriptor names a context that was never cleared
     - Its values are added to whatever the context holds, so the first transmission of a block must
       set the new bit.

A read of a context word can never meet an earlier write of the same word still under way. Positions
rise within one block and one burst, each event is finished before the next starts, and the second
MCS-7 block starts at the bottom of the context while the first block's last words are at the top.

A block record is read out of its context before the next event starts. ``soft_out`` reads the
context only when it takes the record's job, after any record queued ahead of it has left, and then
one word every other cycle, so the combiner takes no burst or drop while ``soft_out`` holds a block
record whose context it has not finished reading, whether the job is being written, is queued or is
being read. The next event's clear and additions then land after the record's last read, also when
that event names the same context. While the output is stalled, the combiner waits as long as the
burst record ahead of the block record does.

Throughput
----------

The unit testbench of the combiner and ``soft_out`` with the project's crossbar, without output
stalls, measured the following cycles from the start of the first pass to the last write of a burst.
A clear adds 115 cycles a context.

.. list-table::
   :header-rows: 1

   * - MCS
     - Cycles a burst
   * - 5
     - 650 to 670
   * - 6
     - 830
   * - 7
     - 770 to 800
   * - 8
     - 470
   * - 9
     - 500 to 530

A block record of 231 beats leaves in 230 cycles when ``m_axis_tready`` stays 1. ``soft_out`` first
reads the record into the output buffer, two beats for every word, and then streams it, because the
buffer has one port.
