Clock tree of the first full pass
=================================

The clock-tree stage builds the ``clk_core`` trunk along the band (39 buffers of
``sg13g2_buf_16`` at y = 529.20 um, 16 taps 262 um apart), leaf clusters of at most eight sinks
below each tap and each clock gate, small trees for ``clk_reg`` and ``tck``, and an early branch
for each macro's clock pins. Timing is then repaired at both corners with the constraints read
again, so that the port budgets count from the registers' mean arrival.

In the run of commit 9e4fb7f, with the stage as first written, the register latencies at the slow
corner spread from 1.854 to 4.443 ns (mean 3.390 ns). Grouped by what drives them, the 1,137
registers on the taps' own trees arrived at a mean of 2.38 ns and the 9,727 behind the clock
gates that synthesis inferred at a mean of 3.46 ns, from 2.25 to 4.44 ns. Each inferred gate adds
its own delay and a tree of its own, which the tree builder does not balance against the taps.

The stage now measures every register's latency after the trees are built, takes the 95th
percentile as the target, and puts delay cells in front of each early branch, as high in the tree
as all of the registers below it allow. Registers left early on a net that also feeds clock cells
get a chain of their own that ends in a buffer. A second round corrects what the first missed.
From the record of commit 9186be7 (``build/eqp/logs/cts.log``, percentiles 0, 1, 5, 50, 95, 99
and 100)::

    balance round 1: registers 1.846 2.215 2.458 3.414 4.188 4.581 4.634 ns, target 4.188 ns, 217 cells added
    balance round 2: registers 3.754 3.834 3.893 4.058 4.196 4.546 4.612 ns, target 4.188 ns, 54 cells added
    balanced: registers 3.787 3.879 3.921 4.065 4.199 4.546 4.612 ns

.. list-table::
   :header-rows: 1

   * - Run
     - Latency min, mean, max (ns, slow)
     - Setup WNS after repair (ns)
     - TNS (ns)
     - Hold WNS slow, fast (ns)
   * - Commit 7a50a60 flow on its own placement (before balancing)
     - 1.835, 3.433, 4.686
     - -2.316
     - -1,924
     - 0.067, 0.035
   * - Commit 9186be7 (balanced, new RTL)
     - 3.791, 4.079, 4.627
     - -1.560
     - -831
     - 0.068, 0.026

The early macro branches are not yet right. After balancing, eight macros are 0.48 to 0.59 ns
ahead of the registers' mean, but banks 1, 2, 5 and 6 are 0.88 to 1.00 ns ahead and the output
buffer 0.40 ns, against the specification's 0.5 to 0.7 ns. The branch picks the latest source in reach that is
still ahead of its target, and its two delay stages could add at most about 0.9 ns, which was too
little where the nearest sources were trunk nodes ahead of the balancing delay.

Commit a5e99f4 gives each branch four stages. The stage of that commit, run on run B's placement on
four threads, puts every macro inside the window::

    cts: slow  setup  -1.547 ns (tns  -713.732)   hold   0.051 ns
    cts: fast  setup   0.959 ns (tns     0.000)   hold   0.036 ns
    PASS clock_skew: 12 of 12 macros clocked 0.5 to 0.7 ns early at the slow corner, slow skew 0.882 ns,
    insertion 4.302 ns, slow macro lead 0.538 to 0.641 ns, fast skew 0.407 ns, insertion 2.104 ns,
    fast macro lead 0.219 to 0.301 ns (cts.odb, parasitics estimated from placement)

The first full pass was routed from its own clock tree, with the two-stage branches.
