Release database: views, power and IR drop
==========================================

This record gives the hand-off views and the power and IR figures of run R24's ECO database, the
database that run R24's ``make signoff`` judges (record Far-end slews at the macro inputs). The
views come from ``make views views_readback THREADS=4`` on that build, the power and drop figures
from the project's checks that ``make signoff`` runs beside sign-off (``scripts/activity.py``,
``scripts/power_ratio.tcl``, ``scripts/ir_drop.tcl``), and the integration notes' tables from
``make integration_tables`` on the same build.

Views
-----

``make views`` wrote the abstract, the netlists with and without supplies, the Liberty models and
parasitics of the slow, typical and fast corners (each corner in a session of its own), the
constraints of the three modes, the test view and the GDS. ``make views_readback`` read each one
with the tool that consumes it::

    PASS views_readback: 14 views read, 0 problems

OpenSTA read the netlist with each corner's parasitics and each mode's constraints, with no
unconstrained endpoint, and timed func at +0.123 ns setup and +0.071 ns hold slow, and +0.051 ns
hold fast. OpenROAD read the abstract (4,218.24 by 1,054.62 um, 222 signal pin shapes on the
north, west and south edges, the ten TopMetal1 supply taps, obstructions on Metal1 to TopMetal1)
and the three Liberty models (232 pins, 339 timing arc sets each). Over the ports compared, each
model's slack is within 2 ps of the block's own timing without on-chip variation, at its own
corner: the fast model's hold figures are the fast corner's (``m_axis_tdata[0]`` hold 1.648 ns
fast against 3.956 ns slow). KLayout read the GDS against the abstract: top cell ``eqp``, 232 of
232 pin shapes drawn and labelled, nothing on TopMetal2, no metal fill.

Power and IR drop
-----------------

The activities are the three runs of the bench simulated on this database's netlist (workload,
power virus, memory BIST), counted over the windows below. Power is Liberty power at the typical
corner with this database's own extraction. The drop is the static drop of the grid at 1.25 times
each run's power, from the ten TopMetal1 taps down to each cell's supply pin.

.. list-table:: Power and worst static drop at 1.25 times each activity's power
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
     - 62.56
     - 6.2
     - 5.9
     - 1773.1, 295.3
     - 1908.4, 305.9
   * - Power virus
     - 42,735 to 752,128
     - 84.47
     - 7.6
     - 7.1
     - 2561.2, 590.1
     - 4150.0, 366.4
   * - Memory BIST
     - 2,922 to 75,932
     - 128.28
     - 10.3
     - 11.8
     - 672.0, 355.8
     - 260.1, 321.0

::

    PASS power_ratio: 1.35 (power virus 84.47 mW over workload 62.56 mW, at least 1.3), eco.odb
    PASS ir_drop: worst 11.8 mV at 1.25 times each run's power, 24 mV a rail allowed (eco.odb)

Each worst cell is a clock buffer: under the workload two buffers of the core clock's west trunk,
under the power virus a buffer below a clock gate of engine 1 (VDD) and one of engine 2 at the east
end (VSS), and under BIST a buffer below a clock gate of engine 0 (VDD) and the memory BIST
controller's gated clock at the west end (VSS).

.. list-table:: Current of each tap at the activity's power (mA), from the check's taps.csv
   :header-rows: 1

   * - Rail
     - x (um)
     - Workload
     - Power virus
     - Memory BIST
   * - VDD
     - 446.520
     - 9.8
     - 13.1
     - 23.4
   * - VDD
     - 1246.520
     - 9.1
     - 11.7
     - 21.9
   * - VDD
     - 2096.520
     - 11.5
     - 15.0
     - 18.2
   * - VDD
     - 2946.520
     - 11.1
     - 15.4
     - 20.8
   * - VDD
     - 3796.520
     - 10.6
     - 15.3
     - 22.6
   * - VSS
     - 421.520
     - 9.8
     - 13.1
     - 23.6
   * - VSS
     - 1271.520
     - 9.0
     - 11.6
     - 21.8
   * - VSS
     - 2121.520
     - 12.1
     - 15.7
     - 18.6
   * - VSS
     - 2971.520
     - 10.8
     - 15.0
     - 20.5
   * - VSS
     - 3771.520
     - 10.4
     - 15.1
     - 22.5

The taps are at y = 527.31 um. On each rail of each run the ten currents sum to the supply current
(the power over 1.2 V): 52.1 mA for the workload, 70.4 mA for the power virus and 106.9 mA for
memory BIST.

.. figure:: r31_power_virus_drop.png

   Static drop at 1.25 times the power-virus power, drawn by ``scripts/drop_map.py``: VDD above
   and VSS below, each square coloured by the worst drop of the cell supply pins in it, from blue
   at 0 to red at the 24 mV limit, with the bar at the bottom.

Budget
------

The block's 24 mV a rail is counted from the taps down to the cells, and the drop of the chip's
TopMetal2 straps from its supply to the taps adds to it. At 1.25 times the power-virus power the
block uses 7.6 mV of it on VDD and 7.1 mV on VSS; at 1.25 times the BIST power, 10.3 mV and
11.8 mV.

Power model
-----------

The SRAMs' power rests on the kit's typical Liberty views alone (an energy for each clock edge by
the state of the macro's enables, small input energies and a fixed leakage), with no slow or fast
power view, and OpenSTA treats the enables of a power condition as independent. Every power,
current and drop figure here is therefore an estimate. The drop is static, from the grid's
resistance alone, without decoupling capacitance or package.
