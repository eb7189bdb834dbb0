Routing resources at global route
=================================

The placement of the record Global route of the trial placement (the floorplan with the raised
path memories, overflow 17,354 after three extra iterations) was routed globally once more with
less of Metal2 and Metal3 held back: adjustments of 0.3 on Metal2, 0.2 on Metal3 and 0.1 on Metal4
to TopMetal1, in place of 0.65, 0.5 and 0.15. Everything else was as before, with five extra
iterations on four threads.

Before the change most of the overflow was on Metal4 and Metal5, in tiles over the engines (east
of the output channel and around the path memories). The nets crossing those tiles were mostly
local to the engines' trellis and datapath, while Metal2 and Metal3 had lost 65% and 50% of their
tracks to the adjustment, so those local nets were pushed up to Metal4 and Metal5.

With the change the same placement ends at an overflow of 1,432, in 3 minutes 43 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          471880        247922           52.54%             0 /  2 / 202
    Metal3          733761        509688           69.46%             3 /  1 / 176
    Metal4          619768        214834           34.66%             0 /  3 / 669
    Metal5          903946        445116           49.24%             3 /  1 / 331
    TopMetal1         140290         14627           10.43%             0 /  1 / 54
    Total          2869645       1432187           49.91%             6 /  8 / 1432

.. list-table::
   :header-rows: 1

   * - Adjustment (Metal2, Metal3, above)
     - Overflow
     - Wire length (um)
   * - 0.65, 0.5, 0.15
     - 17,354
     -
   * - 0.3, 0.2, 0.1
     - 1,432
     - 12,414,585

The new adjustments are the flow's (``set_routing_resources``). The cut between the hub and engine
1 was not measured again in this run. Whether detailed routing converges with the remaining
overflow is recorded with the first full pass.
