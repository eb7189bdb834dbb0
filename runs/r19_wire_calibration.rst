Wire parasitics calibrated on the routed extraction
===================================================

Run R16 (commit dc6584b) read -0.082 ns of setup slack at placement, -0.323 ns at global route
and -1.365 ns on its extracted final database, all at the slow corner. The estimates of every
stage used the platform's wire values, which were fitted on other designs. Those values give
TopMetal1 no resistance and no capacitance, give Metal5 0.086 fF/um where the extraction finds
0.203, put Metal2 and Metal3 resistance at 2.5 and 1.5 ohm/um against 0.44, and vias at 2 ohm
against 20. The crossbar's long wires run on Metal5 and TopMetal1, so global route read their
capacitance 40% low, and repair at global route worked on slack that was 0.8 ns too kind.

Method
------

Every figure here comes from run R16's databases: ``final.odb`` with ``final_slow.spef`` (the
flow's extraction, capacitance scaled by 1.12), ``final.def`` for the routed wires, and
``route_global.odb`` for the estimates. The final database has the same cells and nets as the
global-route database, since no antenna repair ran. The guides stored in ``route_global.odb``
serve ``estimate_parasitics -global_routing`` without a new global route: with the platform's
values it read -0.323 ns and a TNS of -1.142 ns, as the stage report did. Constraints are read
as the flow reads them, with the clock tree built.

``scripts/wire_rc_measure.tcl`` chose the nets on the extracted database: 888 nets on the worst
300 paths, 294 signal nets whose pins span the most, and 300 such clock nets. It wrote their
driver-to-sink wire delays and the worst path to each of the 300 endpoints, and repeated both on
each estimate. A probe session gave one layer or via a unit value and all others next to none,
so that each net's estimated resistance read as its global-route length on that layer or its
cut count. ``scripts/wire_rc_fit.py`` read the SPEF files and the DEF, fitted capacitance on
the routed length of each layer and resistance on those lengths and the cut counts
(non-negative least squares over 1,182 signal nets), and fitted the placement estimate's wire
values on the Steiner length. It writes ``flow/wire_rc.tcl``::

    DB=route_global.odb PARASITICS=probe TAG=probe openroad -exit -no_init scripts/wire_rc_measure.tcl
    DB=final.odb PARASITICS=extracted SPEF=final_slow.spef TAG=extracted openroad ... (same script)
    DB=route_global.odb PARASITICS=global_routing RC=calibrated TAG=global_calibrated openroad ...
    python3 scripts/wire_rc_fit.py --build BUILD_DIR --write

Values
------

Capacitance in fF/um at the slow corner, resistance in ohm/um or ohm a cut:

.. list-table::
   :header-rows: 1

   * - Layer
     - C platform
     - C fitted
     - R platform
     - R fitted
   * - Metal2
     - 0.169
     - 0.188
     - 2.535
     - 0.435
   * - Metal3
     - 0.183
     - 0.221
     - 1.543
     - 0.441
   * - Metal4
     - 0.166
     - 0.222
     - 0.631
     - 0.437
   * - Metal5
     - 0.086
     - 0.203
     - 0.684
     - 0.439
   * - TopMetal1
     - none
     - 0.134
     - none
     - 0.013
   * - Via1 to Via4
     -
     -
     - 2.0
     - 20.1
   * - TopVia1
     -
     -
     - 0.4
     - 4.09
   * - Placement, signal
     - 0.173
     - 0.234
     - 2.073
     - 0.917
   * - Placement, clock
     - 0.145
     - 0.242
     - 2.486
     - 1.520

The fast corner takes the same resistance and 0.88/1.12 of the slow capacitance. A fit on the
global-route lengths instead of the routed ones gave capacitance within 5% of these values. Its
resistance took 0.85 ohm/um on Metal2 and 0.09 on TopMetal1, which absorbs pin access and a
single TopMetal1 net rather than describing the layers, so the routed fit was kept. The fitted
resistance lies 16% under the technology LEF's sheet resistance at minimum width on Metal2 to
Metal5 (0.515 ohm/um) and 5% over it on TopMetal1 (0.0128 ohm/um).

Estimate against extraction
---------------------------

Routed length is 1.13 to 1.14 times the placement estimate's Steiner length on nets over
500 um, and 0.98 to 0.99 times the global route's. Estimated over extracted, on the same nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Global route, platform (C, R)
     - Global route, fitted (C, R)
     - Per-net C error, fitted (rms)
     - Placement, platform (C, R)
     - Placement, fitted (C, R)
   * - Mostly Metal3
     - 419
     - 0.82, 1.18
     - 1.02, 1.07
     - 85%
     - 0.75, 1.34
     - 1.02, 0.77
   * - Mostly Metal5
     - 308
     - 0.53, 1.04
     - 1.00, 0.94
     - 21%
     - 0.74, 2.36
     - 1.00, 1.09
   * - Routed under 50 um
     - 311
     - 1.18, 0.64
     - 1.36, 1.31
     - 158%
     - 0.77, 0.36
     - 1.04, 0.52
   * - 50 to 200 um
     - 269
     - 0.88, 0.92
     - 1.06, 1.12
     - 23%
     - 0.76, 0.83
     - 1.03, 0.59
   * - 200 to 500 um
     - 196
     - 0.77, 1.01
     - 1.00, 1.01
     - 15%
     - 0.76, 1.18
     - 1.03, 0.68
   * - 500 to 1,000 um
     - 71
     - 0.65, 1.07
     - 0.99, 0.97
     - 17%
     - 0.71, 1.66
     - 0.96, 0.83
   * - 1,000 um and over
     - 335
     - 0.58, 1.13
     - 1.01, 0.94
     - 18%
     - 0.73, 2.32
     - 0.99, 1.08
   * - All
     - 1,182
     - 0.62, 1.06
     - 1.01, 0.99
     - 83%
     - 0.73, 1.86
     - 0.99, 0.92

Ratios are of sums over the nets. The global route reads nets under 50 um 36% high, since it
routes from tile to tile; they carry little capacitance. The driver-to-sink wire delay stays
below the extraction with fitted values (sum ratio 0.80 on the worst paths' nets, 0.82 on the
long nets, against 0.78 and 0.68 before), because the estimated trees reach the sinks by a
shorter resistive path than the routed ones at the same totals. With the fitted single value
the placement estimate's long-net wire delay matches the extraction (1.01, against 1.53).

Timing
------

Slack at the slow corner on the global-route netlist, against the extracted final database's::

    extracted:            slow setup -1.365 ns, tns -106.720 ns, 435 failing endpoints
    global_platform:      slow setup -0.323 ns, tns   -1.142 ns,  18 failing endpoints
    global_calibrated:    slow setup -1.343 ns, tns -187.075 ns, 767 failing endpoints
    placement_platform:   slow setup -0.812 ns, tns  -11.626 ns,  77 failing endpoints
    placement_calibrated: slow setup -1.088 ns, tns  -238.473 ns, 863 failing endpoints

The placement rows are the placement estimate on the same netlist with the clock tree built,
which is how the clock tree stage estimates. Estimated less extracted slack on the worst 300
endpoints (positive is optimistic):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Mean
     - Median
     - 90th percentile
     - 95th percentile
     - Largest
   * - Global route, platform
     - +0.794
     - +0.771
     - +1.383
     - +1.452
     - +2.137
   * - Global route, fitted
     - -0.026
     - -0.030
     - +0.177
     - +0.283
     - +0.777
   * - Placement, platform
     - +0.643
     - +0.487
     - +1.434
     - +1.486
     - +2.154
   * - Placement, fitted
     - -0.100
     - -0.179
     - +0.152
     - +0.400
     - +1.233

Worst paths by unit (slack in ns):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoint
     - Extracted
     - Global route, platform
     - Global route, fitted
   * - Combiner
     - ``_113456__part2/GATE`` (gate of the request data registers)
     - -1.365
     - +0.765
     - -0.799
   * - Combiner
     - ``u_combiner.xbar_req_wdata[30]``
     - -1.172
     - +0.498
     - -0.848
   * - Combiner
     - ``u_combiner.xbar_req_addr[6]``
     - -1.026
     - +0.212
     - -0.774
   * - Combiner
     - ``u_combiner.tags[4]``
     - -1.017
     - +0.389
     - -0.897
   * - Combiner
     - ``u_combiner.entry_data[10]``
     - -1.009
     - -0.323
     - -1.343
   * - Hub to queue banks
     - bank 2 ``A_MEN`` from ``u_combiner.xbar_req_addr[10]``
     - -0.731
     - +0.534
     - -0.820
   * - Hub to queue banks
     - bank 3 ``A_MEN`` from ``u_soft_out.xbar_req_valid``
     - -0.453
     - +0.323
     - -0.655
   * - Hub to queue banks
     - bank 3 ``A_DIN[31]`` from ``u_soft_out.xbar_req_valid``
     - -0.430
     - +0.790
     - -0.598
   * - Engine
     - ``g_engine[1]...u_link.count[2]`` from ``u_datapath.mod``
     - -0.819
     - +0.356
     - -1.049
   * - Engine
     - ``g_engine[0]...u_link.held[0][2]`` from ``u_datapath.mod``
     - -0.640
     - +0.287
     - -0.742

The ten worst endpoints overall are all in the combiner, nine of them launched by
``u_combiner.xbar_req_valid`` and one (``entry_data[10]``) by ``u_combiner.tag_read[0]``. On the
worst, that register drives 1x NAND and NOR gates into 0.08 to 0.11 pF at 0.7 to 1.1 ns of slew,
followed by a chain of five ``rebuffer`` cells. The extraction puts about 20% more capacitance on
those nets than the fitted estimate, and the slew-bound stages turn that into 0.6 ns. The ten
endpoints that the fitted estimate reads most optimistically (0.33 to 0.78 ns) are all the
combiner's request registers and their clock gates. Of the 300 worst endpoints, 199 are
``scan_en`` paths to scan enables, which the flow times because it leaves ``scan_en`` free;
sign-off holds it at 0. Clock nets take the layer values at global route. Against the
extraction, the estimated clock arrivals move the 300 endpoints' slack by -0.17 to +0.36 ns
(median -0.04 ns), which is part of the spread above.

Margins
-------

With the fitted values the global-route estimate is within 0.03 ns of the extraction on the
worst slack, and 10% of the worst endpoints read 0.18 ns or more optimistic. A setup margin of
0.2 ns at global route covers those, except the combiner's request registers and their clock
gates (up to 0.78 ns), which need their drivers sized rather than a margin. The clock-tree stage's estimate reads 0.15 ns optimistic
at the 90th percentile and 0.40 at the 95th, so 0.3 ns there. Placement times with ideal clocks,
and run R16 lost 0.13 ns between placement and the tree, so 0.4 ns there. Run R16's repair at
global route used 0.05 ns.

Not checked
-----------

- The values were not used in a run of the flow, so their effect on repair, area and run time
  is not known.
- The fit rests on one routed database. It was not checked on another run.
- Hold, and timing at the fast corner, were not compared path by path. Worst hold at global route
  reads -0.143 ns slow and -0.064 ns fast with the fitted values (platform: -0.129 and
  -0.183), against -0.262 and -0.090 on the extracted final database. The flow's ``final_fast.spef`` has
  0.786 times the nominal capacitance on every net compared (400 nets), not 0.88, while
  ``final_slow.spef`` has 1.120. The fast values here follow sign-off's 0.88.
- The placement estimate was measured on the routed netlist with the clock tree built, not on
  the placement and clock tree databases, whose netlists differ. Its margin with ideal clocks
  is inferred from run R16's stage reports, not measured.
- Clock nets take the layer values at global route. Their latency was not fitted on its own.
- The remaining shortfall of wire delay (0.8 of the extraction) is not corrected.
