Timing as signed off, port buffers and the register port's test clock
=====================================================================

Run R19b's final database and its first ECO round were timed by sign-off itself (``signoff run
--only slack,electrical,clocks -D stage=eco_1_test``, and the layout checks on the same database),
so that the flow's figures could be held against sign-off's. Four causes came out, each fixed in
the flow or the RTL, and run R21 carries all of them.

The flow timed another mode
---------------------------

The flow read the functional constraints with ``scan_en`` left free, so that shift paths would get
hold repair. Sign-off's functional mode holds ``scan_en`` at 0. The scan data pins keep their hold
checks under that constant, so nothing was gained, and the enable's fanout to every scan flip-flop
and clock gate was timed as setup paths that no mode signs off. On run R19b's final database:

.. list-table:: Run R19b's final database, slow corner, extracted
   :header-rows: 1

   * - Constraints
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - ``scan_en`` free (the flow until commit 03a36f6)
     - -0.751
     - -67.5
     - 134
   * - ``scan_en`` at 0 (sign-off's functional mode)
     - -0.460
     - -1.65
     - 8

The repairs at placement, clock tree and global route spent their passes on the 126 enable paths.
The flow now times the functional mode as sign-off does. The ECO's test scenes still free
``scan_en`` for their hold repair.

Held at 0, the enable's net has no slew in the timer, and ``repair_design`` skipped it: run R20
placed all 15,119 loads of ``scan_en`` on one net. Its clock tree was fine (-0.073 ns), and its
global route repaired to -0.155 ns on three endpoints, but the antenna check of global routing
then ran on that one net for over 50 minutes (one thread in ``ant::wiresToPolygonSetMap``, seen
with gdb), and the run was stopped. Placement now runs ``buffer_ports`` and ``repair_design``
with the enable free and sets it to 0 again for setup repair; on run R20's placement that gave the
port a buffer and the net 2,580 buffers. Run R22 carries the fix. The clock-tree script of commit 20950fb, run on run R19's placement with
these constraints, read -0.110 ns (hold +0.121 ns slow, +0.032 ns fast) where run R19 had read
-0.966 ns.

Ports without a buffer
----------------------

Sign-off's electrical check asks for a buffer at each port that switches, and found 22 ports
meeting logic directly (``m_axis_tlast``, ``m_axis_tready``, ``rst_reg_n`` and 19 more).
Placement now runs ``buffer_ports`` on inputs and outputs, which added 122 input and 87 output
buffers. Clock ports and the ports under case analysis (``test_mode``, ``scan_en``) are left to the
clock tree and to their constant.

Tie cells far from the macro pins
---------------------------------

The worst slew pins of the ECO round were two mask inputs of combining bank 6 (``A_BIST_BM[5]``
2.288 ns and ``A_BM[3]`` 2.123 ns against the macro's 0.595 ns). Their tie cells sat within 40 um
of the pins after placement, and the legalizations of the clock tree and global route pushed them
150 to 270 um along the crowded pin edge. Placement now moves every tie cell of a macro input under
its pin, as it already did with the read registers, and holds the 1,484 of them FIRM after its
last legalization.

The register port's test clock
------------------------------

In the test modes the DFT mux (``u_reg_clock_mux``) passes ``clk_core`` to the register port. Its
``clk_core`` input hung on a leaf of the balanced tree, behind 1.1 ns of delay cells that were
meant for that leaf's registers. In mbist the port's registers then arrived 0.608 ns after the
registers' mean (74 of 275 port registers outside sign-off's 0.5 ns), and the scan inputs into the
port needed 1.4 ns of hold padding. The ECO's test session added it, and the same two delay cells
broke the functional ``set_max_delay`` of those inputs (``scan_in[3]`` to
``u_reg_port.request_address[13]`` at -0.454 ns, the worst setup item of the round).

The mux input now hangs on its tap's net, with a delay chain of its own sized with ``test_mode``
set. On run R19's placement the 86 registers behind the mux read 2.881 ns on the tap against the
other registers' 3.897 ns, and 3.752 ns after the chain. The early-clock trim of each macro branch
now keeps one stage for the sizing to set, since engine 1's path memory had lost all four and led
by 0.726 ns.

The free-slot search
--------------------

After these fixes one setup endpoint was left on run R20's placement: ``u_intake.main_data[29]``
to ``u_scheduler.slot_free_id[0]`` at -0.523 ns, the next worst at +0.32 ns. It is also sign-off's
mbist miss of run R19b's ECO (-0.383 ns). The scheduler's priority loop over its 36 slots had
mapped to a ripple chain of 32 ``sg13g2_nand2_1`` gates. Commit 7b6b4ba finds the lowest free slot
by a prefix OR in doubling spans and an OR of the selected index. A Yosys miter of the old and new
search proves them equal over all inputs (``sat -prove``), a variant with a wrong shift fails it,
and sign-off's design and bench checks pass on the new RTL. Synthesis gave 71,838 cells against
72,082.

Run R21 took that netlist through the same flow, and global placement did not settle: 6,296
routability iterations against run R20's 2,368, with a dense cluster of the hub's logic north of
the crossbar. Placement ended far behind run R20's:

.. list-table:: Placement of the two netlists, same flow (commit 20950fb's placement scripts)
   :header-rows: 1

   * - Run
     - RTL
     - Routability iterations
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - R20
     - frozen (204a6f1)
     - 2,368
     - -0.523
     - -0.523
     - ``u_scheduler.slot_free_id[0]``
   * - R21
     - free-slot search changed (7b6b4ba)
     - 6,296
     - -4.530
     - -790.9
     - queue banks' ``A_MEN`` and ``A_ADDR`` inputs

Global placement of run R20 went through 8 rounds of inflating cells and reverting to its snapshot
(GPL-0087). Run R21's crossed the router-estimate check with 433 of overflow on 1,825 tiles
(2.14%) and went through 23 such rounds. The change was reverted (fa09fe0), and run R20 went on at
the frozen RTL. The placement pictures of both runs were compared by eye only. The cause of the
4 ns was found later in the setup repair, not in global placement (record Repair chains at
placement and two RTL paths).

Layout checks of run R19b's ECO round
-------------------------------------

On the same database (functional and test sessions of round 1, ``signoff run --only
placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,sdc,constrained,exceptions``),
placement, macros, grid, parasitics, corners, sdc, constrained and exceptions pass. Routing, LVS and
DRC find nothing, and fail only because the pending rows of run R17 no longer match, so the
TopMetal1 fixes of commits 52e1e05 and ef260bd hold on a full layout. Antenna finds one net
(``net28298`` on Metal4 at a clock gate's enable, ratio 227.08 against 200). DRC took 98 minutes.
Density was not checked by the deck.

Run R22
-------

Run R22 is a ``make signoff`` of commit cb8152d, in a clone whose synthesis, floorplan and power
grid stamps matched that commit's inputs. Its placement (picture ``runs/place.png``, cell density)
ended at -0.519 ns on one endpoint, ``u_scheduler.slot_free_id[0]``, and its clock tree at
-0.110 ns on one endpoint, hold +0.103 ns slow and +0.041 ns fast, all 12 macros 0.543 to
0.660 ns early, and the register port's 86 registers at 3.752 ns against the other registers'
3.892 ns with ``test_mode`` set. Its global route was running when this record was written.
