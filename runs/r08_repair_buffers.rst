Buffers in placement repair
===========================

After placement of run B (commit 9186be7) the worst paths carried fanout trees of
``sg13g2_buf_1`` built by ``repair_design``, three levels of 0.6 to 0.9 ns each, and 1x gates
driving 0.1 to 0.2 pF of wire. A path from the engine's ``mod`` register spent 3.2 ns reaching its
loads through such a tree, and another 1.9 ns in a second one.

To judge the cell without a new global placement, run B's placed database was read, every buffer
was removed, and ``repair_design`` and ``repair_timing -setup`` (the sequence and passes of the
placement stage) were run again with ``sg13g2_buf_1`` barred, on two threads. Slack was read at the
slow corner on placement parasitics, before and after.

.. list-table::
   :header-rows: 1

   * - Repair
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - Stage of commit 9186be7, with ``sg13g2_buf_1`` (stage report)
     - -1.817
     - -528
     - 1,780
   * - Same database, read by the script of this run
     - -2.04
     -
     -
   * - Again without ``sg13g2_buf_1`` (script)
     - -2.09
     - -106
     - 71

The two readings of the same database differ by 0.22 ns. The cause was not traced, so only the
script's figures are compared with each other.
The worst path moved to the combiner's ``entry_state`` and kept its slack, while almost every
other failing endpoint was repaired. The flow now bars the cell from every repair (commit
14c0413). In the CI run of that commit, on eight threads, the frozen RTL placed at -1.409 ns with
a TNS of -69 ns, where the CI run of commit da40f3a had placed it at -1.492 ns and -177 ns::

    place: slow  setup  -1.409 ns (tns   -68.930)   hold  -0.590 ns
    place: cells 96696, cell area 1690667 um2, utilization 57.8%

The cell area after placement grew by 2.7%.
