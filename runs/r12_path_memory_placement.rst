Path memories and the band's routing
====================================

Each global route in this record is ``make groute`` (three extra iterations, four threads) on a
placement of the frozen RTL, so that floorplan changes are judged at placement, before the clock
tree. The placements come from the flow at the commit named, on the same synthesized netlist.

Where the overflow was
----------------------

The CI placement of commit ac2a388 (path memories 120 um above the combining banks' port strip,
output buffer in the hub's part of the band) routed with::

    Metal2          481920        255952           53.11%             1 /  3 / 729
    Metal3          749818        514222           68.58%             4 /  1 / 259
    Metal4          632815        217410           34.36%             1 /  5 / 2053
    Metal5          915137        436085           47.65%             6 /  1 / 620
    TopMetal1         142414         22967           16.13%             0 /  2 / 115
    Total          2922104       1446636           49.51%            12 / 12 / 3776

Sorted by the capacity of each congested gcell, 2,769 of the 3,776 is vertical demand in gcells of
capacity 6 or less inside the band, which are the gcells over the three path memories and the
output buffer, where only TopMetal1 runs north and south. Each path memory is 784 um wide and
64 um high, so it divides its engine's logic into a part south of it and a part north of it, and
the nets between them cross it on TopMetal1 at a pitch of 2.28 um.

Metal5 over the macros offers a third of its capacity in the band. To see whether the macros' own
Metal5 straps (1.2 um every 8.4 um) are the cause, the same route was run with them removed in
memory: Metal5's resources rose by 2.7% and the overflow fell to 3,538. The straps are not the
cause, and they stay.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Placement setup (ns)
     - Overflow at placement
   * - ac2a388
     - as before
     - +0.047
     - 3,776
   * - 3a03788
     - path memories on the port strip, output buffer in the output pin channel
     - -3.079
     - 20,112
   * - 12d2fcc
     - memories back at 120 um, placement blockage under each
     - global placement diverged
     -
   * - 271269d
     - engine regions of three boxes round each memory and the strip under it
     - -2.499
     - 67,647
   * - efeb6b9 with the floorplan of ac2a388
     - the bank ports' groups kept through legalization, as at 12d2fcc and 271269d
     - -0.859
     - 20,885
   * - efeb6b9
     - three-box engine regions and the output buffer in the pin channel, every group dropped
     - -3.678
     - 56,985
   * - 50605b9
     - the floorplan of ac2a388 again, every group dropped
     - +0.047
     - 3,776
   * - 1f42d13, floorplan changed in a scratch copy (run R9)
     - path memories and output buffer turned to face south, 10 um below the queue ports' strip, engine regions ending 10 um below them
     - +0.040
     - 13,250
   * - 1385526 (run R9, second placement)
     - floorplan of ac2a388, each engine's region starting 10 um above its path memory
     - +0.039
     - 494

With the memories on the port strip, vertical demand over them grew to 10,141, since the ports'
buses to the hub now had to cross them, and the legalizer moved 1,507 engine cells that global
placement had put over a memory into the port strip below it (engine 2's traceback then missed
setup by 3.08 ns). Keeping the bank ports' groups stopped that move, but by itself raised the
overflow of the earlier floorplan from 3,776 to 20,885, mostly over the banks and the path memories,
so the groups are dropped again (commit efeb6b9). A placement blockage under each memory made global
placement diverge::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
    step length (Inf or NaN).

because global placement counted the blockage into the engine's region and saw it 98.8% full.
Regions of three boxes round the memory keep the same region area in global placement (70.08%
full, as with one box) and reduced the engine cells south of the memories only in engines 0 and 1
(732, 750 and 2,127 against 1,829, 1,969 and 2,241). With every group dropped, the three boxes and
the output buffer in the pin channel still overflowed by 56,985, and placement missed setup by
3.68 ns, so global placement does not hold cells to a region of several boxes as it does to one.

Run R9 tried the other edge of the band: each path memory and the output buffer 10 um below the
queue banks' port strip, turned so that their pins face south, with each engine's region ending
10 um below its memory, so that no engine cell lies north of it. Placement still met setup
(+0.040 ns, 100,389 cells), but the route overflowed by 13,250::

    Metal2          481197        264834           55.04%             0 /  4 / 733
    Metal3          750381        450330           60.01%             4 /  1 / 402
    Metal4          632308        202400           32.01%             1 / 12 / 10360
    Metal5          914777        368128           40.24%             6 /  1 / 1114
    TopMetal1         142414         24274           17.04%             0 /  4 / 641
    Total          2921077       1309966           44.85%            11 / 22 / 13250

Nearly all of it lies in the 200 by 100 um tiles of the memory row and the row below it. The
queue banks' read data now reaches each engine across its memory, and the engine's logic packs
against the memory's south edge, so the vertical demand moved and grew rather than went away.

The second placement of run R9 kept the floorplan of ac2a388 and started each engine's region
10 um above its path memory, as one box, so that no engine cell lies south of the memory and the
corridor below it is left to the hub and the bank ports. Placement met setup (+0.039 ns, 100,176
cells, 60.9%), and the route overflowed by 494::

    Metal2          481920        248845           51.64%             1 /  2 / 55
    Metal3          749818        459211           61.24%             3 /  0 / 103
    Metal4          632815        183949           29.07%             0 /  3 / 121
    Metal5          915137        367550           40.24%             6 /  0 / 191
    TopMetal1         142414         20553           14.43%             0 /  2 / 24
    Total          2922104       1280108           43.81%            10 /  7 / 494

In the stage's map of 200 by 100 um tiles, the row of tiles over the memories held 2,957 before
and 130 now. Most of the rest lies in the two rows of tiles over the queue banks and their port
strip. This floorplan is the flow's
from commit 1385526. The stage's report gave the overflow as 0 for this route, since its pattern
missed a table whose second column had one digit; the routing stages now share one reader, which
stops the stage when the table is missing.

Before that change, the floorplan of ac2a388 stood (commit 50605b9). Its placement is reproduced exactly by
run R5 on seven threads (+0.047 ns, 100,883 cells, overflow 3,776 at placement), which goes on to
the full flow. The path memories remain the main cause of the overflow.

Macro clock lead
----------------

The tree script sized each macro's delay stages to a target taken from the registers' mean arrival
before the branches were moved to their sources. That mean then moved from 4.020 to 3.964 ns, so
every lead came out short by 56 ps. On the CI placement of ac2a388, with leads printed at each
step::

    PROBE sized reg 3.962 target 3.42 leads 0.568 0.551 0.540 0.475 0.509 0.483 0.602 0.501 0.581 0.571 0.549 0.512

With the target measured again after the move (commit 271269d), on the same placement::

    PROBE legal reg 3.959 target 3.364 leads 0.537 0.562 0.661 0.472 0.604 0.633 0.586 0.602 0.576 0.529 0.648 0.602

Eleven of 12 macros are then within 0.5 to 0.7 ns. The output buffer's branch (0.472 ns) starts
0.958 ns early on its clock gate's net, and its stage sizes overshoot. The timing repairs that
follow the tree do not move any lead.

The stages are sized one after another and each only adds delay. Sized to the nearest delay at
every stage, the output buffer's branch took the largest delay cell first and could not come back
(run R5: 0.452 ns). Since commit 1f42d13 each stage but a branch's last takes the largest size
that keeps the macro at or ahead of the target, and the last takes the size nearest to it. On the
placement of run R7 the clock-tree stage then gave, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree script
     - Macros 0.5 to 0.7 ns early
     - Leads (ns)
     - Setup after the tree (ns)
     - Hold, slow and fast (ns)
   * - 271269d
     - 11 of 12
     - 0.452 to 0.657
     - -0.586 (TNS -46.7)
     - +0.049, +0.006
   * - 1f42d13
     - 12 of 12
     - 0.534 to 0.657
     - -0.440 (TNS -38.9)
     - +0.053, +0.006

Both were run on 12 threads in run R7 (the first at commit cfa203b), and the new script gave the
same figures on three threads.
