First routed pass
=================

Run C (commit 0524f44 on eight and then nine threads) is the first full-size layout taken through
detailed routing, the final stage and GDS. It holds the earlier synthesis (71,781 cells) and the
floorplan with each bank's arbiter in its port strip, so its timing is that of the flow before
records Placement slew limit and the arbiter's place and Routability of the band. Its global
route is given in the latter.

Detailed routing
----------------

The first start asked for 24 passes and was stopped after its first pass (54 minutes, 144,622
violations). The route stage was then started again from the global route's database with
``DROUTE_ITERATIONS=1`` and ``ANTENNA_ROUNDS=0``, and the router ran passes 0 and 1 in 1 hour 41
minutes::

    [INFO DRT-0199]   Number of violations = 70659.
    route: router violations 20026
    route: antenna violations 786

The stage report's 20,026 counts the router's report file, which lists at most 10,000 violations
of a type (10,000 shorts and 10,000 spacing violations). The router's own count after its last
pass is 70,659, and the route and ECO stages now report that count (commit ac2a388). Of the
listed violations, 14,031 are on Metal2, 2,251 on Metal5, 1,895 on Metal4 and 1,792 on Metal3.

Final stage and GDS
-------------------

::

    final: slow  setup  -7.366 ns (tns -3069.625)   hold  -0.523 ns
    final: fast  setup   2.043 ns (tns     0.000)   hold  -0.193 ns
    final: cells 104652, cell area 1856852 um2, utilization 63.4%
    final: antenna violations 786
    gds: 337 cells, 1019114 vias, 232 pin labels

Setup on the extracted wires of the unfinished route is far worse than at global route
(-2.475 ns), with the queue banks' address inputs and the crossbar's read data worst. These
figures rest on a route with 70,659 open violations and say little about the design. The
picture of the routed layout is ``runs/route.png``.

The ECO was started by ``make signoff`` and stopped within minutes, so that sign-off could judge
the final database (``signoff run signoff/eqp.toml -D stage=final``) in the remaining time. Not
run on this pass: the ECO, the hand-off views, and ``make signoff`` on the ECO's database.
