Slice clock tree and routing
============================

Runs 5 and 6 took the 20-engine slice (40,718 cells) from the netlist
through the clock tree, global and detailed routing to a GDS and the hand-off
views. The clock tree is built at the slow corner from ``BUFx12f`` in SLVT,
with clock wires estimated on M5 and a skew limit of 25 ps. Timing is then
repaired at both corners with the constraints read again on the built tree,
and again on the global routes, with 15 ps of hold margin.

Stacked macros
--------------

Run 5 routed with 8 spacing markers on M4, one at the bottom edge of every
macro that stood on another:

::

   violation type: Metal Spacing
     srcs: net:_09255_ inst:u_bloom.g_level\[3\].u_ram.u_macro
     bbox = (17.2360, 42.8640) - (17.2600, 42.9120) on Layer M4
   Violations left: 8 Metal Spacing on M4.

The floorplan stacked the Bloom banks at 42 um and the fence banks at 84 um
with no gap. Each macro has a read-data pin 0.048 um above its bottom edge,
and the macro below covers M4 up to that edge, so the router could not leave
the pin with spacing to the lower obstruction. The floorplan now leaves
0.48 um between Bloom banks and 1.44 um between fence banks, multiples of the
M4 pitch so that the pins stay on tracks. The macro columns grow from 168 to
169.44 um and the die from 189.92 to 191.27 um. Run 6 routed with no marker.

RAM clocks
----------

The tree builder puts every RAM clock pin on the register tree. Each RAM gets
a leaf buffer of its own at the registers' depth, balanced with them, so there
is no separate macro tree to take them off. The finish hook of the tree step
checks that each RAM is clocked from a leaf buffer of the ungated clock. A
first try that moved the RAM pins by hand onto the nearest register leaf was
dropped: most registers near the banks are behind clock gates, so three Bloom
banks landed 70 to 115 um from their driver.

From release 3.0 each bank has a clock gate of its own beside its clock pin
(``runs/power_recovery.rst``), and the rule above gives way to another. The
gate's clock input takes the place that the bank's pin had: the tree builder
gives each gate a leaf of its own at the registers' depth, and the finish hook
checks that each bank is clocked from its own gate and the gate from a buffer
of the ungated tree. The hook times the gated pin with the gate on its leaf
and on the one or two tree nets above it and keeps the place nearest the
registers' mean. In slice 16 every gate stayed on its own leaf. The clock
tree report holds each gated bank pin within 20 ps of the registers' mean at
every corner, and on the routed slice 16 it gives 6.8 ps before to 9.1 ps
after the mean at SS and 7.1 ps before to 7.4 ps after at FF.

Scan
----

``scan_en`` is left free in the layout's own timing after the tree, so that
hold repair also covers the chain paths of shift mode. That took 4,581 hold
buffers at the tree step and 1,193 more on the global routes, most of them on
``SI`` pins. The repairs built a tree on ``scan_en``, which has 513 buffers
and inverters in the routed slice.

Results
-------

The slack of the tree and global-route steps is the flow's own, on estimated
and global-route wires. The routed figures come from the sign-off command's
slack check on extracted parasitics with 5% OCV and 10% on the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Die (um)
     - 152.28 x 189.92
     - 151.20 x 191.27
   * - Setup after the tree (ps)
     - +1.4
     - +22.1
   * - Hold after the tree (ps)
     - +15.0
     - +14.6
   * - Setup after global route (ps)
     - +17.7
     - +9.6
   * - Gcell edges over adjusted capacity
     - 33
     - 11
   * - Router DRC markers
     - 8
     - 0
   * - Routed setup at SS (ps)
     - not read
     - +17.4
   * - Routed hold at SS and FF (ps)
     - not read
     - +40.3 and +11.9
   * - Clock latency and skew of the tree (ps)
     - 218 to 238, 20.2
     - 194 to 217, 23.1
   * - Routed clock skew, port skew and slew (ps)
     - not read
     - 26, 10 and 31

No gcell edge is over its real capacity in either run. The routed slice has
50,628 cells without taps and fill, 5.5% of them SLVT, and none from the
removed list. The worst routed setup path is the engines' next-bound adder
(``remaining`` to ``low[8]``, eight full-adder carries), with 17 ps to spare.

Stage times on 4 threads, run 6: floorplan 9 s, placement 18 s, clock tree
30 s, global route 9 s, detailed route 9 s, fill and finish 13 s, views 21 s.
The flow from netlist to GDS takes about two minutes.

Not checked
-----------

The sign-off run covered slack, electrical, clocks, placement and routing
only, and all five passed. Static IR drop with the workload's power, the grid, antennas, DRC, LVS
and power were not run. The flow's own drop estimate, without activity, reads
0.39% on VDD and 0.37% on VSS. The macros' timing is typical only, so every
path through them is an estimate.
