TopMetal1 spacing beside the straps
===================================

Sign-off of run R16b's ECO database found two TopMetal1 spacing misses that the ECO's detailed
router, which ended with 0 violations, had not reported::

    fail rules/Metal_Spacing/TopMetal1: 2 in build/signoff/eqp/routing/violations.txt: VDD and net25308
    at 999.250 292.950 um, desc_rdata[333] and u_xbar.g_bank[1].g_queue.u_port.u_sram.din[5] at 887.080 290.430 um

Cause
-----

Both misses are in the router's own view. ``drt::check_drc`` on a 30 um box around each place
finds them on the ECO database as read, and again after the DEF round trip of sign-off's routing
check. They are absent from run R16's final database, so the ECO's detailed route made them. That
ECO ran no antenna repair, and the fill and the DEF export add no wires. In each pair one wire
lies off the TopMetal1 tracks (x = 1.64 + 2.28k um). The jumper of net25308 is centred at
x = 1000.80 um, 1.46 um from the VDD strap, and the wire of desc_rdata[333] at x = 885.60 um is
1.32 um from din[5], which is on a track. Both x positions are on the 0.48 um grid of Metal2 and
Metal4 and on a line of the 7.2 um routing grid. The router lays a TopMetal1 wire, at a cost, at
any x where a wire of the window it routes ends or has a via, besides the layer's tracks.

The router did see such misses. Its passes 18 to 25 reported 1 to 4 TopMetal1 spacing violations,
and from pass 26 on it reported none, though the database that it wrote holds two::

    [INFO DRT-0195] Start 25th optimization iteration.
    Viol/Layer      Metal5 To..l1
    Metal Spacing        0      1
    Short                3      0
    [INFO DRT-0195] Start 26th guides tiles iteration.
    Viol/Layer      Metal5
    Short                3

Its late passes rework only the windows that hold a known violation, so a violation that drops off
its list is not looked at again. How these two dropped off was not traced. The misses are of the
layer's plain ``SPACING 1.64``, which the checker does apply, so the LEF58 enclosure rules that it
skips play no part. The TopVia1 landing (1.5 um square, narrower than the 1.64 um wire) plays no
part either, since the 1.64 um wire sets the edge in both pairs.

Run R16's final database, whose route also ended with 0 violations, has the same kind of miss. A
check of the whole die finds one TopMetal1 spacing violation there, between net16009 and net20020
at x = 2614.42 to 2615.98 um, y = 279.3 to 289.8 um, again beside an off-track wire (net16009 at
x = 2613.60 um). Of the vertical TopMetal1 segments, 9 of 439 are off the tracks in the final
database and 22 of 573 in the ECO database.

Fix
---

The routing resources now hold TopMetal1 wires to the layer's tracks (``setRightWayOnGridOnly`` on
the layer, which the routing stages and the ECO set before they route). The flag is a rule of the
router's search only. With it set, ``drt::check_drc`` on three boxes of the ECO database gave the
VDD marker as before and flagged none of the off-track wires.

Test
----

The test ran on copies of run R16b's ECO database, on 3 threads. The wires of the 16 nets with
TopMetal1 wires or TopVia1 cuts between x = 780 and 1010 um and y = 240 and 360 um whose names hold
no brackets (net25308 among them; the test's lookup missed the others) were destroyed, and
``detailed_route`` ran on the stored guides and access points (``-no_pin_access``), with the
routing resources before and after the fix. desc_rdata[333] and din[5] were not destroyed, but both
routes moved them, since the router's first pass checks every window again. A second detailed route
alone therefore cleared both misses, and the test shows the fix by the off-track wires of the
rerouted nets rather than by a miss avoided.

.. list-table::
   :header-rows: 1

   * - Database
     - Router passes
     - ``check_drc``, whole die
     - TopMetal1 off the tracks
   * - Run R16's final database
     - (route) 0 violations at the end
     - 1 TopMetal1 spacing, 2 Metal2 minimum width
     - 9 segments
   * - Run R16b's ECO database
     - 28 (numbered up to 29), 0 violations at the end
     - 2 TopMetal1 spacing (sign-off)
     - 22 segments
   * - Window rerouted, before the fix
     - 6, 796 s, 0 violations
     - 2 Metal2 minimum width, no TopMetal1
     - 21 segments, 6 of them on the rerouted nets
   * - Window rerouted, with the fix
     - 23 (numbered up to 25), 1010 s, 0 violations
     - 2 Metal2 minimum width, no TopMetal1
     - 13 segments, none on the rerouted nets

The two Metal2 minimum width markers are at (2139.28, 455.56) and (2250.14, 602.63) um, far from
the window. They appear on a direct read of the database and not in sign-off's round trip of the
ECO database, and were not followed further. Read back through a DEF of its nets, as sign-off's
routing check does, the copy with the fix gives 72 markers, each a Metal Spacing of a single net on
Metal2 to Metal4, of the kind that sign-off's tile reports of run R16b also held and left out of
its list. None is on TopMetal1 and none lies between two nets.

The route before the fix placed six new TopMetal1 segments off the tracks in the window, none of
them this time beside a strap or another wire. With the fix the rerouted nets have none. The
route with the fix took 23 passes against 6, most of them on Metal4 shorts at engine 0's path
memory, where run R16's ECO also stalled.

Not checked
-----------

- No stage of the flow ran with the fix: neither the detailed route nor the ECO loop, nor
  ``make signoff``. Routing time, global-route overflow and timing with the fix are not known.
- Sign-off's routing check, the kit's DRC deck and the short check were not run on the rerouted
  copies.
- The segments that stay off the tracks belong to nets that the test did not reroute. A full
  route with the fix should leave none, which was not seen.
- The layer's pitch of 2.28 um stays below width plus spacing (3.28 um), so a wire still closes
  the tracks on either side of it. Tracks at 3.28 um were not tried.
- The TopMetal1 width miss that the kit's deck found at (795.26, 1031.60) um on run R16 was not
  looked at.
