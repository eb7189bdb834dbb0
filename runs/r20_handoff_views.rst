Hand-off views of run R16b
==========================

The hand-off views were built for the first time on the full design, from run R16b's ECO database
(commit 7e8c2ae's flow, 0 router violations), in a build that holds a copy of that run's files.
Every stage's stamp agreed with its inputs, so ``make views THREADS=2`` started at the views and
wrote all of them in 10 minutes, one tool session each (about 80 s a session, the extraction
included). ``make views_readback THREADS=3`` then read each view once with the tool that consumes
it.

Findings
--------

Three faults of the views were found by reading them back and fixed before the views of record
were written.

- The output arcs of the first Liberty models were 40 to 50 ps longer than the block's own
  clock-to-output at the same load (slow corner: ``reg_ack`` setup slack 23.313 ns in the model
  against 23.361 ns in the block). ``write_timing_model`` had added the constraints' 10 fF of
  ``set_load`` to every index of its load tables. The models are now written with ``set_load``
  turned into a no-op, as ``set_driving_cell`` already was.
- ``write_timing_model`` takes no derating. The models equal the block's timing without on-chip
  variation to within 7 ps, and are up to 0.222 ns better than the block's own timing with the
  constraints' 5% derating at the slow corner (``m_axis_tready`` setup 8.830 ns in the model against 8.608 ns).
  This is stated in the integration notes, section Known limitations, with the figure of each
  corner.
- ``write_abstract_lef -bloat_occupied_layers`` ended its obstructions at x = 4,208.305 um, the
  last shape, and left a strip 9.9 um wide on Metal1 to TopMetal1 along the east edge free for the
  chip's router. The obstructions are now widened to the outline.

Read-back
---------

The read-back's lines, cut short::

    lef: macro eqp, class BLOCK, 4218.24 by 1054.62 um
    lef: signal pin shapes on the north Metal4 edge: 69
    lef: signal pin shapes on the west Metal3 edge: 109
    lef: signal pin shapes on the south Metal4 edge: 44
    lef: supply pin VDD TopMetal1 441.52 517.31 451.52 537.31      (and nine more taps)
    lef: obstruction on Metal1: 0.000 0.000 4218.240 1054.620      (and on Metal2 to TopMetal1)
    liberty slow: library eqp_slow, cell eqp, 232 pins, 339 timing arc sets   (and typ, fast)
    sdc func slow: setup -1.049 ns at u_combiner.entry_data[10]$_DFFE_PP_/D, hold -0.099 ns at
        u_combiner.g_link[2].u_link.word_data[35]$_SDFFCE_PN0P_/SCD
    sdc func fast: setup 3.285 ns at _113476_/GATE, hold -0.056 ns at u_combiner.g_link[2].u_link.word_data[35]$_SDFFCE_PN0P_/SCD
    sdc shift slow: setup 2.221 ns at g_engine[1].u_engine.step[0]$_DFFE_PN0P_/RESET_B, hold -0.431 ns at
        u_reg_port.request_address[4]$_DFFE_PP_/SCD
    sdc mbist slow: setup -1.049 ns at u_combiner.entry_data[10]$_DFFE_PP_/D, hold -0.431 ns at
        u_reg_port.request_address[4]$_DFFE_PP_/SCD
    check_setup func: no unconstrained endpoint                                  (and shift, mbist)
    netlist supplies: 106883 instances, ports 224, supply ports VDD VSS
    gds: top cell eqp, 338 cells, bounding box 4218.24 by 1054.62 um at (0.00, 0.00)
    gds: 232 of 232 LEF pin shapes drawn and labelled, 10 of them supply taps
    gds: nothing on TopMetal2
    gds: 4 filler cell masters, 0 metal fill shapes (datatype 22)
    gds: metal shapes within the LEF obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    problem: typ s_axis_tready setup slack 5.871 ns in the model, 5.865 ns in the block   (and four more)
    FAIL views_readback: 14 views read, 5 problems, lines in build/eqp/checks/views_readback/readback.txt

.. list-table:: What each view gave when read back
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - ``eqp.lef``
     - OpenROAD, ``read_lef`` after the kit's technology LEF
     - Loads. Outline 4,218.24 by 1,054.62 um, 222 signal pins on the north (Metal4), west
       (Metal3) and south (Metal4) edges, ten supply pins on the taps, obstructions on Metal1 to
       TopMetal1 over the outline, nothing on TopMetal2.
   * - ``eqp_slow.lib``, ``eqp_typ.lib``, ``eqp_fast.lib``
     - OpenROAD, ``read_liberty`` into three corners, and a top of one ``eqp`` instance linked
       against the LEF and timed
     - Load, 232 pins and 339 timing arc sets each. Port slack within 7 ps of the block's own
       without variation, see below.
   * - ``eqp.v`` with ``eqp_slow.spef`` and ``eqp_fast.spef``
     - OpenSTA (``sta``), each mode's constraints at both corners
     - Link and annotate. Worst slack equals sign-off's for run R16: func setup -1.049 ns and hold
       -0.099 ns at slow, shift and mbist hold -0.431 ns at slow.
   * - ``eqp_func.sdc``, ``eqp_shift.sdc``, ``eqp_mbist.sdc``
     - OpenSTA, as above
     - Read without a warning, 3 clocks, no unconstrained endpoint.
   * - ``eqp_typ.spef``
     - OpenSTA, with ``eqp.v`` at the typical corner for the model comparison
     - Annotates.
   * - ``eqp_supplies.v``
     - OpenSTA, ``read_verilog`` and ``link_design``
     - Links, 106,883 instances, ports ``VDD`` and ``VSS``. It warns 213,778 times that a cell
       has no ``VDD`` or ``VSS`` port, since the kit's Liberty has no supply pins.
   * - ``eqp.gds``
     - KLayout, against ``eqp.lef``
     - Reads, one top cell ``eqp`` of the outline's size, every LEF pin drawn and labelled on its
       metal's pin layer, nothing on TopMetal2, every metal inside its obstruction. It holds the
       filler cells and no density fill.
   * - ``eqp_test.json``
     - ``scripts/test_view.py`` writes it from the database
     - Eight chains of 1,763 flip-flops, twelve macros in the BIST status.

Models against the block
------------------------

The read-back times twelve ports at each corner twice: the Liberty model in a top of one instance
(OpenROAD), and the block's netlist with its SPEF (OpenSTA), both with zero port delays against the
port's clock at the block's pins, no driver, a load of 23.4 fF (an index of the models' tables)
and the constraints' clocks and uncertainty. The bar is 5 ps.

.. list-table:: Slack at the compared ports (ns), slow corner
   :header-rows: 1

   * - Port, check
     - Block
     - Model
     - Block with 5% derating
   * - ``s_axis_tvalid`` setup
     - 9.307
     - 9.307
     - 9.102
   * - ``s_axis_tvalid`` hold
     - -2.255
     - -2.255
     - -2.438
   * - ``m_axis_tvalid`` setup
     - 4.470
     - 4.472
     - 4.279
   * - ``m_axis_tvalid`` hold
     - 3.730
     - 3.728
     - 3.541
   * - ``reg_req`` setup
     - 24.954
     - 24.954
     - 24.881
   * - ``reg_ack`` setup
     - 23.361
     - 23.363
     - 23.260
   * - ``tdo`` setup
     - 23.596
     - 23.597
     - 23.539

Inputs agree exactly at every corner. Outputs agree within 3 ps, except ``s_axis_tready``, whose
model gives a clock-to-output 5 to 7 ps shorter than the block's, so that five of the 72
comparisons, all of them at that port, miss the 5 ps bar (typical setup 5.871 ns in the model
against 5.865 ns, fast setup 6.646 ns against 6.639 ns). The read-back therefore ends in FAIL. The
negative hold slack of the inputs is expected with a zero delay at the pin, since the clock reaches
the intake registers 2.6 to 3.2 ns after the block's clock pin at the slow corner. The constraints
count the budgets from that arrival.

What failed or was not run
--------------------------

- The model comparison misses its 5 ps bar at ``s_axis_tready`` by up to 2 ps, as above.
- The LEF has no antenna figures, so the chip's antenna check cannot see the gate area behind the
  block's input pins.
- No LVS was run with ``eqp_supplies.v``, and no tool read the test view other than its writer.
- The models cover the functional mode only. Scan and BIST ports have no arcs.
