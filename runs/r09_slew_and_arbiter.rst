Placement slew limit and the arbiter's place
=============================================

Run C is a clean build of commit 0524f44 on eight threads (the frozen RTL with the flow of this
work up to the split of the route stage). Its placement equals the CI placement of commit 14c0413
to the last digit::

    place: slow  setup  -1.409 ns (tns   -68.930)   hold  -0.590 ns
    place: cells 96696, cell area 1690667 um2, utilization 57.8%

Stale parasitics in the placement report
----------------------------------------

Read again in a separate session, with parasitics estimated afresh, the same database gave
-1.821 ns and a TNS of -137 ns on the same endpoint (``u_combiner.entry_state[2]``, arrival 9.77
instead of 9.36 ns). The stage had estimated parasitics before setup repair and reported after
legalization, which moved the repaired cells without a new estimate. The stage now estimates again
before its report (commit 938463d). The 0.22 ns between the two readings of run B's placement in
the record Buffers in placement repair has the same cause. The placed slack of the frozen RTL at
commit 14c0413 is therefore -1.82 ns, not -1.41 ns.

Two causes in the failing paths
-------------------------------

The worst path, from ``u_soft_out.xbar_req_valid`` to ``u_combiner.entry_state[2]``, runs from the
hub at x = 1,776 um east to the port strip of combining bank 6 at x = 3,409 um, back west to
x = 1,625 um, north to the top of the band and south again to the combiner. The floorplan put every
cell of ``u_xbar.g_bank[N]`` in its bank's port region, the round-robin arbiter too, so the request
crossed to the bank and the grant came back to the hub in the same cycle. The specification places
the arbiter centrally and only the request mux and capture register at the bank. The floorplan now
matches on ``u_xbar.g_bank[N].g_*.u_port`` only, and the arbiter is placed with its masters
(commit e5826b5).

Along the same paths, repair had left weak drivers on long wires, all within the kit's slew limit
of 2.5 ns::

    fanout21322/X (sg13g2_buf_2)      6 loads  0.493 pF  slew 1.290 ns
    _093972_/Y    (sg13g2_o21ai_1)    1 load   0.066 pF  delay 2.677 ns
    _065750_/Y    (sg13g2_nand4_1)    1 load   0.103 pF  slew 1.849 ns  delay 1.775 ns

Setup repair did not reach them in its ten passes. To judge a tighter limit, run C's placed
database was read, ``repair_design``, ``repair_timing -setup`` (ten passes), legalization and a fresh
estimate were run, each on two threads, with and without a flow limit of 0.8 ns:

.. list-table::
   :header-rows: 1

   * - Repair on run C's placement
     - WNS (ns)
     - TNS (ns)
     - Buffers from repair_design
     - Cell area (um2)
   * - As placed (fresh estimate)
     - -1.821
     - -137
     -
     - 1,690,667
   * - Again, kit limit only
     - -1.517
     - -68
     - 128
     - 1,695,165
   * - Again, limit 0.8 ns
     - -0.691
     - -2.2
     - 3,885
     - 1,800,179

The limit was then set with the flow's constraints for every stage (commit e5826b5), together
with the arbiter's move, and run D was built from a clean checkout of that commit on six threads.
Its placement was worse, not better::

    place: slow  setup  -2.298 ns (tns   -80.561)   hold  -0.534 ns
    place: cells 105356, cell area 1899171 um2, utilization 64.9%

With the limit in force from the first repair, ``repair_design`` inserted 20,219 buffers where
run C's had inserted 11,441, and it spaced the buffers of long wires about 170 um apart, each
``sg13g2_buf_8`` adding 0.13 ns. The worst path, from ``u_xbar.g_bank[5].g_combining.u_port.
capture_owner[0]`` to ``u_xbar.mst_rsp_data[114]``, went through 60 such buffers (0.76 ns a
millimetre) between a mux gate at bank 5, one over engine 2 and one at bank 0. Run D was stopped
after its placement.

To separate the two changes, run D's global placement was read, every buffer was removed, and the
placement repair was run in two phases on three threads: first under the kit's limit, as in the
flow before, and then again at 0.8 ns. Slack is read after legalization with a fresh estimate:

.. list-table::
   :header-rows: 1

   * - Repair of run D's global placement (arbiter with its masters)
     - WNS (ns)
     - TNS (ns)
     - Buffers from repair_design
   * - Kit limit, repair_design and ten passes of setup repair
     - -0.299
     - -1.6
     - 11,227
   * - Then 0.8 ns, repair_design and ten passes again
     - -0.128
     - -0.1
     - 4,416

The arbiter's move alone takes the placed slack from -1.82 to -0.30 ns, and the second phase at
the flow's limit to -0.13 ns, inside the -0.43 ns target, for 3.9% more cell area. The flow now
repairs placement in these two phases and sets the limit for the later stages only after the
first (commit a403272).

Run D3 is a clean build of commit 64b9384 on six threads, which adds the synthesis that keeps every
register by name (72,082 cells). Its placement, with both changes in the flow::

    place: slow  setup  -0.475 ns (tns    -8.631)   hold  -0.558 ns
    place: cells 100879, cell area 1802398 um2, utilization 61.6%
    place: scan chains of 1763 1763 1763 1763 1763 1763 1763 1763 flip-flops

The second phase ended at +0.012 ns before legalization, which cost 0.49 ns on engine 0's branch
candidates. The placed slack is 0.045 ns short of the -0.43 ns target.

Read again with a fresh estimate, one more setup repair on run D3's legal placement resized six
cells and added four buffers, and after a second legalization the placement read -0.004 ns (TNS
-0.004 ns, script on two threads). The flow now ends placement with that repair (commit
54ae422). Run D3 itself went on to its clock tree with the -0.475 ns placement.

