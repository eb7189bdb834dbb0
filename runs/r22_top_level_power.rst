Power and IR drop for the top level
===================================

The IR check ran on run R16b's ECO database (commit 7e8c2ae's flow, 0 router violations), with
``THREADS=1 openroad -exit -no_init scripts/ir_drop.tcl`` and ``scripts/power_ratio.tcl`` from the
project's root. The activities are those that run R16's ``make signoff`` simulated on its own ECO
database, copied into this build. Run R16b took run R16's final database through the same ECO
again with more router passes, and the two ECO netlists written for the simulation are the same
file (equal checksums), so the simulated toggles belong to this database's nets. The parasitics
are this database's own extraction at nominal wires.

The check now also writes, for each run and rail, the solved voltage at every cell's supply pin and
the current in every grid resistor, and reads from them where the drop is worst and what each tap
carries. A tap's current is the sum of the currents that leave its TopMetal1 nodes. The ten sums
equal the supply current, the power over 1.2 V, on both rails of all three runs, for example::

    power_virus VDD taps (x um, mA at the run's power): 447 13.7, 1247 11.6, 2097 15.1, 2947 15.7, 3797 15.4,
        sum 71.5 mA, power over supply 71.5 mA
    power_virus: 85.78 mW, at 1.25 times VDD 10.2 mV, VSS 7.9 mV
    power_virus worst cells at 1.25 times: VDD 10.2 mV at (1621.9, 937.0) um, clkbuf_leaf_15_clk_core_trunk_west_east_east_west_net_regs;
        VSS 7.9 mV at (2540.6, 419.3) um, clkbuf_4_5__f_g_engine\[1\].u_engine.u_clock_gate.u_gate_part5_net_regs
    PASS ir_drop: worst 12.9 mV at 1.25 times each run's power, 24 mV a rail allowed (eco.odb)

Results
-------

.. list-table:: Power at the typical corner and worst static drop at 1.25 times each activity's power
   :header-rows: 1

   * - Activity
     - Window (ns)
     - Power (mW)
     - VDD drop (mV)
     - VSS rise (mV)
     - Worst VDD cell (um)
     - Worst VSS cell (um)
   * - Workload
     - 1,162,392 to 1,739,306
     - 63.73
     - 9.2
     - 6.3
     - 1621.9, 937.0
     - 2540.6, 419.3
   * - Power virus
     - 42,735 to 752,128
     - 85.78
     - 10.2
     - 7.9
     - 1621.9, 937.0
     - 2540.6, 419.3
   * - Memory BIST
     - 2,922 to 75,932
     - 129.82
     - 12.9
     - 10.5
     - 1621.9, 937.0
     - 265.4, 321.6

The power virus draws 1.35 times the workload's power, against at least 1.3::

    PASS power_ratio: 1.35 (power virus 85.78 mW over workload 63.73 mW, at least 1.3), eco.odb

The worst VDD cell is a clock leaf buffer in the north pin channel, near its west side and 410 um
above the taps' line, between the second and third taps. The worst VSS cell is a clock buffer
below one of engine 1's clock gates, in the band between the third and fourth taps. Under BIST the
worst VSS cell is a buffer of the memory BIST controller's gated clock in the control group, at
the west end.

.. list-table:: Current of each tap at the activity's power (mA), the ten summing to the supply current
   :header-rows: 1

   * - Rail
     - x (um)
     - Workload
     - Power virus
     - Memory BIST
   * - VDD
     - 446.52
     - 10.4
     - 13.7
     - 24.2
   * - VDD
     - 1246.52
     - 9.1
     - 11.6
     - 21.7
   * - VDD
     - 2096.52
     - 11.5
     - 15.1
     - 18.3
   * - VDD
     - 2946.52
     - 11.3
     - 15.7
     - 21.2
   * - VDD
     - 3796.52
     - 10.7
     - 15.4
     - 22.8
   * - VSS
     - 421.52
     - 10.3
     - 13.6
     - 24.2
   * - VSS
     - 1271.52
     - 9.2
     - 11.8
     - 22.0
   * - VSS
     - 2121.52
     - 12.0
     - 15.6
     - 18.5
   * - VSS
     - 2971.52
     - 11.0
     - 15.3
     - 20.8
   * - VSS
     - 3771.52
     - 10.5
     - 15.2
     - 22.7

The taps are at y = 527.31 um. At 1.25 times the power-virus power the ten carry 14.5 to 19.6 mA
each, and under BIST up to 30.3 mA.

.. figure:: r22_power_virus_drop.png

   Static drop at 1.25 times the power-virus power, VDD above and VSS below, 8 um a pixel. The
   colour runs from blue at 0 to red at 24 mV along the bar at the bottom. Taps are white, and grey
   squares hold no cell (the bank rows and the pin channels' sides).

Budget
------

The block's 24 mV a rail is counted from the taps down to the cells. The drop of the chip's
TopMetal2 straps from its supply to the taps adds to it. Of its 24 mV at 1.25 times the
power-virus power the block used 10.2 mV on VDD and 7.9 mV on VSS, and at 1.25 times the BIST power
12.9 mV and 10.5 mV. The locked limit of 1.6% at the power-virus power itself (19.2 mV) is the same
budget.

Power model
-----------

All figures are Liberty power at the typical corner (1.2 V, 25 C). The SRAMs' figures rest on the
kit's typical Liberty views alone: an energy for each rising edge of ``A_CLK`` by the state of
``A_MEN``, ``A_WEN`` and ``A_REN`` (80.0 pJ for a write of the 512x64), small energies on the other
inputs and a fixed leakage (396 nW for the 512x64). The kit has no slow or fast power view of them,
and OpenSTA takes the enables of a power condition as independent, so a macro is charged for fewer
accesses than the simulation counted. Every power, current and drop figure of this record is
therefore an estimate. The drop is static, from the grid's resistance alone, without decap or
package.

What was not checked
--------------------

The check's verdict is unchanged, so no fault case was added. The fault cases of the IR and power
ratio checks, run by hand as ``make check_faults`` runs them, still fail for their reasons
(``the VDD tap at (150.0, 120.0) lies on no TopMetal1 shape of VDD`` and ``power_ratio: 1.00``).
The rest of ``make check_faults`` was not run. The activities were not simulated again on this
database. The IR drop of the chip's TopMetal2 straps is the chip's to compute.
