Far-end slews at the macro inputs
=================================

Run R23's sign-off left one class open: electrical, with 13 slow-corner pins over the kit's slew
limit in each mode (the combining banks' data inputs, worst bank 7 ``A_DIN[49]`` at 0.733 ns
against 0.595 ns, and one clock gate's scan enable at 2.633 ns against 2.507 ns) and 9 pins at
the typical and fast corners. This record traces the cause on run R23's first ECO round, gives
the fix in the ECO (``flow/far_end.tcl``) and its two corrections, and run R24, which carries
them.

Cause
-----

A script read run R23's first ECO round with its own extraction and the functional constraints
(``flow/eco.tcl`` up to its repairs, with reports added). Bank 7's ``A_DIN[49]`` sits on
``net18629``, driven by ``fanout18638`` (``sg13g2_buf_8``) at (3247, 240) um. The net's other
loads are a ``load_slew`` buffer beside the driver and two ``nand2_1`` gates near the macro, 800
um east. The extraction gives it 0.336 pF of wire, far more than its pins' span: the router
detoured it. The driver switches in 0.236 ns, and the macro pin at the far end in 0.733 ns.

``repair_design`` on that database, with the placement estimate as the source for the nets it
changes (as in the ECO), found 77 slew violations, repaired 79 nets and left this one: the pin
still read 0.733 ns afterwards. The repair judges a net by its estimate, a Steiner tree of the
pins, which does not show a detour. The limit that sign-off applies to macro inputs is the
macro views' own, 0.5952 ns slow, 0.476 ns typical and 0.38 ns fast, far tighter than the
standard cells' 2.5074 ns.

The scan-enable pin over the limit (``_113551__part1/SCE``) is one of six clock-gate scan enables
on ``net27687``, driven by an ``sg13g2_buf_2`` whose own output switched in 1.92 ns: there the
driver is too weak for its wire.

Fix
---

After the ECO's repairs and before its legalization, ``flow/far_end.tcl`` lists the input pins
near the kit's own limits in the timing as it stands: macro inputs at 85% of the tightest slow
limit of the macro views (0.506 ns) and standard-cell inputs at 80% of the library's default
(2.006 ns). The slow figure covers the other corners, since the macro views' limits scale with
the slews (0.38 ns fast and 0.476 ns typical against 0.595 ns slow). For each such pin:

- where the net's driver switches at 80% of the pin's slew or slower, the driver is too weak,
  and an ``sg13g2_buf_8`` goes beside the driver to drive the whole net;
- otherwise the wire's far end is the cause, and an ``sg13g2_buf_4`` goes beside each group of
  such pins on the net (pins within 60 um of the group's first).

A pin with less than 0.15 ns of setup slack is left and counted, and so is one on a clock net or
a net not to be touched. After each insertion every load must hang on the new buffer, or the
stage stops. The ECO's report counts the pins near the limits before the round and after its
route, and ``flow/eco.sh`` counts them with the antenna nets when it compares rounds, and stops
after a round with every figure met and nothing open.

Two corrections
---------------

The first version passed the pins' names as one list to ``get_pins``, which matched none of the
escaped macro names. ``insert_buffer`` warned and placed nothing, and the stage went on: a trial
round on run R23's first ECO round reported 24 buffers and still read 0.72 ns at bank 7's
``A_DIN[49]`` after its route. The loads are now passed as pin objects, and the check that each
load hangs on the new buffer was added. With ``insert_buffer`` replaced by a procedure that does
nothing, the check stops the stage at the first pin.

The second version knew only the far-end buffer. Run R24's first ECO round (below) put one
beside engine 1's path-memory ``A_DIN[11]``, whose cause was its ``mux2_1`` driver, not its wire.
The buffer landed in the channel under the macro, the router reached it the long way round (the
net's wire went from 0.058 pF to 0.392 pF), and the buffer's input switched in 2.63 ns, over the
library's 2.507 ns. The weak-driver case was added. On a copy of that round's database it places
``sg13g2_buf_8`` buffers after that ``mux2_1``, after engine 1's ``A_DIN[7]`` driver, and after
the ``buf_2`` of the remaining scan-enable net, and far-end buffers at six macro inputs.

Run R24
-------

Run R24 is run R23's build (clean checkout of commit b49c441, every stage's stamp holding through
the final stage) taken to commit 679ea11, whose only changes to a stage's inputs are the ECO's:
``make signoff`` ran the ECO again from run R23's final database, with 8 threads.

.. list-table:: ECO rounds of run R24, routed extraction (ns)
   :header-rows: 1

   * - Round
     - Setup, slow, func and test
     - Hold, worst scene
     - Buffers placed by far_end.tcl
     - Pins near the kit's limits, before and after
     - Nets rerouted
     - Antenna nets
   * - 1
     - 0.135, 0.177
     - 0.039
     - 23 (all at the far end)
     - 63, 12
     - 1,001
     - 43, 4, 0 over two antenna rounds, 0 left
   * - 2
     - 0.122, 0.179
     - 0.051
     - 6 (all at the far end)
     - 12, 0
     - 104
     - 4, 0 over one antenna round, 0 left

Round 1 equals the first version's trial round on run R24 (the weak-driver case found no net at
that point, since each pin's driver switched faster than 80% of the pin's slew before the route).
No macro input is over its limit after it. The 12 pins left are standard-cell inputs: the
far-end buffers of engine 1's ``A_DIN[11]`` and ``A_DIN[7]`` (2.63 and 2.19 ns, above), the
scan enables of clock gate ``_113745_`` (2.58 ns on two parts), and the ``buf_2`` that drives
them.

In round 2 the repairs on round 1's extraction, in both modes, took the 12 standard-cell pins
under the threshold before the far-end step ran (``repair_design`` sees a driver's own slew on
the extracted wire), and the far-end step placed 6 buffers at macro inputs between 85% and 100%
of their limit (engine 0's path-memory ``A_DIN[22]``, ``[20]`` and ``[19]``, bank 5's
``A_ADDR[7]``, bank 6's ``A_DIN[43]`` and bank 7's ``A_DIN[2]``). After its route no pin was near
a limit, no net broke an antenna rule and every scene met setup and hold, so the loop stopped
there and took round 2. The two rounds took 47 and 29 minutes.

Weaknesses
----------

- A far-end buffer is placed beside its pins and legalized with no look at how the router will
  reach it. Run R24's first round put one in the channel under a macro, reached the long way
  round; the next round's repairs fixed the result, not the placement.
- The thresholds (85% of the macro limit, 80% of the cell limit, a driver at 80% of the pin's
  slew, groups of 60 um, 0.15 ns of setup slack) are set from the figures above, not from a
  sweep.
- The flow times the slow and fast corners only. The typical corner, which sign-off also judges,
  is covered through the scaling of the macro views' limits with the slews, not timed.

Sign-off of run R24
-------------------

With the record and the pending list of commit 567bd27 pulled in, ``make signoff`` ran the ECO's
GDS and then sign-off and the project's checks side by side on round 2's database. Sign-off gave
SIGNOFF PASS with 30 checks passing (electrical 28 of 28 items, slack 57 of 57, DRC in 102
minutes, LVS, antenna, record 20 of 20) and frozen, rebuilt, levels and faults not applicable.
Every project check passed: four-state reset, the three proofs, scan shift, clock skew (12 of 12
macros 0.542 to 0.690 ns early, register skew 0.797 ns slow), flat timing of the three modes,
power ratio 1.35 and IR drop 11.8 mV.
