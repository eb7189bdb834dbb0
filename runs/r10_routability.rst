Routability of the band
=======================

Placement timing is met at commit d70f71b, and routing is now what stands between the block and
sign-off. This record covers the global and detailed routes of runs C and D3.

Run C: detailed routing
-----------------------

Run C (commit 0524f44, the earlier synthesis and floorplan, eight threads) reached global routing
with 63.4% utilization::

    route_global: slow  setup  -2.475 ns (tns  -264.358)   hold  -0.572 ns
    route_global: cells 104652, cell area 1856852 um2, utilization 63.4%
    route_global: global route overflow 2596

The overflow was 1,622 after the router's ten extra iterations and 2,596 after the repairs. The
slew repair after the last incremental route found 33 violations, where run B had shown two nets
at 7 ns. Detailed routing then took 54 minutes for its first pass and ended it with::

    [INFO DRT-0199]   Number of violations = 144622.

At that pace the 24 passes asked for would not end within the working day. The route stage was
started again from the saved global route with ``DROUTE_ITERATIONS=1`` and ``ANTENNA_ROUNDS=0``
on nine threads (commit 66f4273), which gives a dirty but complete route for the final stage, the
GDS and sign-off. The router counts that setting as its last pass number, so it runs passes 0
and 1.

Run D3: the current placement at global route
---------------------------------------------

Run D3 (commit 64b9384, six threads) holds the synthesis that keeps every register by name, the
arbiter with its masters and the two-phase slew repair::

    place: slow  setup  -0.475 ns (tns    -8.631)   hold  -0.558 ns
    place: cells 100879, cell area 1802398 um2, utilization 61.6%
    cts: slow  setup  -0.440 ns (tns   -37.739)   hold   0.049 ns
    cts: fast  setup   2.430 ns (tns     0.000)   hold   0.006 ns
    cts: cells 108189, cell area 1951456 um2, utilization 66.7%
    route_global: slow  setup  -2.289 ns (tns   -99.196)   hold  -0.637 ns
    route_global: cells 108941, cell area 1974521 um2, utilization 67.4%
    route_global: global route overflow 16387

Global routing overflowed by 9,586 after its ten extra iterations, and setup repair on the
global route took the slack from -2.516 to -0.870 ns, but the incremental route of the repaired
nets raised the overflow to 16,387 and the slack read -2.289 ns on the rerouted wires. Run D3 was
stopped at the start of detailed routing.

The overflow of the congestion report, summed over tiles of 300 by 150 um (x to the east, the
top row is the north edge):

.. code-block:: text

    y 1050-1200     0     0     0     0     0     0     0     0     0     0     0     0     0     0
    y  900-1050     0     0     0     0     0     0     0     0    46    34     0     0     0     0
    y  750-900      0     0     9     0     0     8     0     8   183   113     0     5     0     0
    y  600-750      0     0     1     0     1     0     0     3    84   122     0     0     0     0
    y  450-600      0     0     0     0     0     2     0     7    67   118     0     0     0     0
    y  300-450      5   413  1239   320    26     4     0   112   921  1923    11    66    22     0
    y  150-300      3   347   960   137     0     5     0     0   131  1742    45    19     0     2
    y    0-150      0     0    37     9     0     0     0     0    37   238     3     0     0     0
                 x  0   300   600   900  1200  1500  1800  2100  2400  2700  3000  3300  3600  3900

Nearly all the overflow lies between y = 150 and 450 um, the combining banks' port strip and the
south part of the band (from y = 203 um), over engine 0 (x 300 to 1,200) and engine 1 (x 2,400 to
3,000). There the path memories stand 120 um clear of the
combining banks' port strip, and the corridor between them carries the combining banks' capture
and write data to and from the hub, 64 bits each way a bank, beside the engines' densest logic.
The placement density picture of the CI run of commit d70f71b shows the same corridors packed.
Engine 2's corridor carries only bank 7's buses and stays nearly clear.

Run C, with 4 points less utilization at global route, overflowed in the same tiles, by about a
sixth as much (1,622 after the extra iterations).

Not run: detailed routing, the final stage, GDS and sign-off of run D3.

Macro clock lead
----------------

Run D3's clock tree led five macros by only 0.445 to 0.484 ns against 0.5 to 0.7 ns (soft_out,
banks 0, 1, 4 and 7). The tree script now drops a branch's last delay stages while the branch is
behind its target (commit d70f71b). Run on run D3's placement on four threads, it took bank 4 from
0.463 to 0.571 ns, and left soft_out at 0.452, bank 0 at 0.445, bank 1 at 0.467 and bank 7 at
0.464 ns, with setup at -0.440 ns (TNS -36.5 ns). Those four branches kept all four stages, with
a delay cell among them, so their lead was on target when the stages were chosen and moved later
in the stage. The stage report now names each branch's stages, to find where.

Next
----

The repairs at the flow's slew limit added 3.9% of cell area and, with the final repair on the
legal placement, brought placement to +0.047 ns (CI run of commit d70f71b). Between runs C and D3
the overflow grew six-fold in the same tiles. Which share of that comes from the area, the
arbiter's move or the new synthesis was not separated. Two changes are open for the next run: the path
memories and the output buffer can move north in the band, so that the combining banks' buses
pass south of them through logic other than the trellis, and the engines' regions can leave a
routing channel along the port strip.
