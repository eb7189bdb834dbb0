Repair chains at placement and two RTL paths
============================================

Run R21 placed the scheduler's prefix-OR search at -4.530 ns (TNS -790.9 ns) where run R20 placed
the frozen RTL at -0.523 ns. Its global placement was not the cause. It ended with less wire than
run R20's (HPWL 4.458 M against 4.606 M um at the end of global placement), no unit's registers
moved their centroid by much, and the global route check at placement overflowed less (44 against
159). The slack was lost in ``flow/place.tcl``'s three setup repairs.

Cause
-----

Where ``repair_timing`` could not close a path, it strung ``rebuffer`` cells one behind the other,
and each legalization spread the stack further. Run R21's placed database holds 798 rebuffer
cells, 482 of them links that drive only the next rebuffer, in 27 chains of five or more (the
longest 50, 44 and 41). Run R22's holds 130, with one chain of 9. The worst path of run R21, from
``u_soft_out.xbar_req_valid`` to bank 3's ``A_MEN``, had 90 stages, 71 of them rebuffers
adding 8.65 ns. The same path on run R22 has 22 stages and slack +0.66 ns.

.. list-table:: Worst slack through the placement repairs (ns)
   :header-rows: 1

   * - Step
     - R21 (free-slot search changed)
     - R22 (frozen RTL)
   * - first repair, start and end
     - -7.196, -1.941 (76 endpoints)
     - -5.295, -1.169 (7 endpoints)
   * - after legalization and slew repair
     - -3.308
     - -1.256
   * - second repair, end
     - -2.452
     - -0.819
   * - after legalization
     - -3.900
     - -0.821
   * - third repair, end
     - -3.493
     - -0.592
   * - placement report
     - -4.530
     - -0.519

Removing only the links from run R21's placed database, keeping the first buffer of each chain,
gave -0.298 ns (TNS -2.5 ns), and one more repair with legalization +0.096 ns.

Fix
---

After each setup repair, placement now removes every rebuffer that drives only the next rebuffer.
Three ways were placed with 3 threads, each on both netlists, and judged at placement with a
global route check (three congestion rounds):

.. list-table:: Placement trials (3 threads)
   :header-rows: 1

   * - Trial
     - Netlist
     - WNS / TNS (ns)
     - Global placement iterations
     - Route check overflow
   * - as before
     - frozen
     - -0.519 / -0.519
     - 2,535
     - 159
   * - as before
     - search changed
     - -4.530 / -790.9
     - 6,481
     - 44
   * - no routability mode
     - frozen
     - +0.301 / 0
     - 419
     - not run
   * - no routability mode
     - search changed
     - -0.665 / -0.665
     - 420
     - 77
   * - chain links removed
     - frozen
     - -0.519 / -0.519
     - 2,535
     - 167
   * - chain links removed
     - search changed
     - -0.027 / -0.027
     - 6,481
     - 65

Without the routability mode a chain of 19 still grew on the search-changed netlist, so that mode
stays and the chain removal was taken (commit b49c441). On the frozen RTL it removed 3, 8 and 0
links in the three repairs and placed exactly as before. Removal after the clock tree's and
global route's repairs was not tried. Run R22's global route holds one chain of 18 rebuffers,
grown from its placement's 9.

The RTL paths
-------------

With placement no longer swinging on a small netlist change, both setup paths that the routed
databases had kept are changed in the RTL, each for a reason from sign-off of run R19b's ECO round:

- ``u_intake.main_data[28]`` to ``u_scheduler.slot_free_id[0]`` (-0.383 ns mbist): the lowest
  free slot is found by a prefix OR in doubling spans, and the search runs on the next slot states
  both without and with the intake's late ``slot_take``, which then only selects (commit
  cd17fdc). ``make formal`` runs a Yosys equivalence proof against the scheduler as frozen, kept
  in ``tests/cases/equivalence``. Every register and output is matched, and a variant whose
  taken slot ignores its release leaves 43 cells unproven.
- ``u_combiner.tag_read[0]`` to ``entry_data[9]`` (-0.442 ns func): the head of the response
  tag queue is kept decoded in a register (``response_hit``), so that the 4:1 tag select and its
  decode no longer lie ahead of the 64-bit entry select (commit c342867). ``make formal`` proves
  by k-induction that the register equals the decoded head tag in every cycle after reset.
  Loading it from the old tag queue instead fails the induction step.

Sign-off's design and bench checks pass on the changed RTL. With the entry select shifted by one
entry, 6 of the bench's 16 items fail, among them the workload, power virus, memory BIST and IR
combining runs.
The combiner change and the first form of the search gave 71,811 cells in synthesis, against
72,082 for the frozen RTL.

Run R23 is a ``make signoff`` of commit b49c441 from a clean checkout with no variables.
