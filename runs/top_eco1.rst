First functional ECO of the top
===============================

Firmware asked that a ``RUN`` write whose merged count is above 256 be
refused with SLVERR instead of stored as 256, and that ``ID`` tell the
revisions apart (0x1FE0_0002). The change is the patch
``eco/ipe_top_eco1_rtl.patch``, applied by ``make eco`` to a copy of the
release 1.0 RTL, and the layout is an edit of the routed release 1.0 top
(top 60 of the closing build). The slices are not touched.

The patch
---------

The run-bound logic already merges the strobed bytes with the old bounds in
its merge step and holds the result in ``cfg_data_q``. The first form of the
patch decided the refusal in the merge step, from the merged count, and
skipped the issue step. That puts the count compare behind the 32-way read of
the copy registers, on a path that starts at the AXI address register, and the
edited layout missed setup on the four ``cfg_valid_q`` registers by 130 ps at
SS:

::

   first form, the router's timer on the edited layout, func SS setup
     u_axi_slave.address_q[3] -> ... -> u_run_bounds.cfg_valid_q[0]/D
     data arrival time    1230.61
     data required time   1100.82
     slack                -129.79

The patch that was kept decides in the issue step instead, from the merged
count registered in ``cfg_data_q`` (``write_error``). A refused write leaves
the issue step at once with its acknowledge, raises no slice valid (the four
slice-side valid registers take ``cfg_valid_q & ~write_error``) and does not
write the top's copy (its enable takes ``!write_error``). The clamp of
revision 1 goes, so that ``cfg_data_q`` holds the merged count, and the AXI
slave answers with ``write_error`` when the acknowledge comes. A write that is
accepted takes as many cycles as in revision 1.

Netlist edit
------------

The patched RTL is synthesized with the release 1.0 script and settings
(29,820 cells against 30,149, the same 7,923 registers by name).
``scripts/eco_scan_netlist.py`` gives every register of that netlist the cell,
scan input and scan enable of the routed 1.0 top, adds its lockup latch and
drives the top chains' outputs from their last registers, so that the
netlist differs from the layout only where the function changed. The router's
netlist update then compares the two at every register, block and output
input and patches the layout in place:

::

   Of 33374 inputs of registers, blocks and output ports 6 get another signal.
   12 gates of the new netlist come, 0 signals are mended by a few gates,
   18 inputs of gates move. The solver proved 1007 nets equal and gave up on 0.
   Of 50560 cells 6 go and 29 come; 18 pins of cells that stay change nets

Given the synthesized netlist without the scan connections, the same update
turned all 7,923 scan flops back into plain flops and removed 1,475 hold and
scan-enable buffers, which is why the scan view is built first.

Every start cell is held in place (FIRM) and only the fillers are free. The
new refusal term reaches the enables of the 608 copy registers, and with the
new cells placed next to their loads it arrived 724 ps late at SS before
repair. The update's repair, aimed 10 ps above zero where the edit cost slack,
buffered that net and its branches with 215 cells and resized 25 of the new
ones; it resized and moved no start cell. Incremental global routing of the
367 changed nets left 12 gcell edges one track over their adjusted capacity,
none over the real one (1.0 had 2), and detailed routing cleared its 86
markers in six passes. The fillers were placed again by site, so the ones
that no new cell displaced came back under their start names.

The picture, drawn from both DEFs by ``make image-eco``, shows the added cells
in red, each enlarged to show at this scale, over the kept cells in grey and
the slices and reorder banks in blue. Most stand in the west band between the
slice rows, beside the run-bound logic and its copy registers. The rest sit
beside the slices' run-bound pins, where the slice-side valid registers are,
and in the south band by the AXI4-Lite slave.

.. image:: ../doc/eco1_cells.png
   :alt: cells added by the ECO, in red, over the routed top
   :width: 450

Frozen figures
--------------

The targets were set in ``signoff/ipe_top_eco1.toml`` before the first
sign-off run of the configuration, from the change's size (about 250 logic
cells with the buffering of the refusal term) with room for the fill cells
that the new cells displace. The sign-off command counts no fill cells, so
the cell targets have more room than was meant.

.. list-table:: ECO sign-off, frozen figures
   :header-rows: 1

   * - Figure
     - Target (max)
     - Measured
   * - cells_added
     - 800
     - 244
   * - cells_removed
     - 450
     - 6
   * - cells_resized
     - 200
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 500
     - 419

The six removed cells are gates of the release 1.0 clamp and acknowledge
logic, listed under ``frozen.except``. The first run listed ``FILLER_*``
there too and failed ``frozen``, because the placement comparison leaves fill
cells out and a name that matches no change is an error. Placement, clock
tree, ports, pins, pin order, outline and the wires of M8 and M9 are unchanged.

Slack
-----

The worst paths of the top are elsewhere and did not change. The sign-off
command's figures (``--only`` run on the ECO layout, before the bench patch
was final), in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0
     - Setup, ECO
     - Hold, 1.0
     - Hold, ECO
   * - func SS
     - +18.8
     - +18.8
     - +32.0
     - +32.0
   * - func FF
     - +155.3
     - +155.3
     - +6.2
     - +6.2
   * - shift SS
     - +4,759.4
     - +4,759.4
     - +26.3
     - +26.2
   * - shift FF
     - +4,866.8
     - +4,866.8
     - +3.8
     - +3.8

On the registers whose input logic changed, read by the router's timer on the
same extraction (setup at SS, hold at FF, functional mode):

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup, 1.0
     - Setup, ECO
     - Hold, 1.0
     - Hold, ECO
   * - ``u_run_bounds.slice_valid_q``
     - +141.2
     - +108.7
     - +53.3
     - +48.9
   * - ``u_run_bounds.bounds_q``
     - +114.8
     - +126.1
     - +44.2
     - +44.2
   * - ``u_run_bounds.cfg_valid_q``
     - +163.7
     - +87.5
     - +32.7
     - +32.7
   * - ``u_run_bounds.state_q``
     - +160.8
     - +89.8
     - +43.5
     - +43.5
   * - ``u_run_bounds.ack_q``
     - +166.0
     - +95.0
     - +61.3
     - +61.4
   * - ``u_run_bounds.cfg_data_q``
     - +34.7
     - +34.4
     - +50.8
     - +45.2
   * - ``u_run_bounds.pair_data_q``
     - +70.6
     - +55.0
     - +90.1
     - +90.2
   * - ``u_axi_slave.berror_q``
     - +212.0
     - +147.2
     - +49.0
     - +44.8

Review and testbench
--------------------

A review of the patch against the requirement and the plan, by cases worked
cycle by cycle and a random testbench of its own, found no fault in the RTL
and three in the documents, rows E1 to E3 of the design review: the
integration notes still gave the clamp and ``ID`` 1, the slice port table
allowed no count above 256 on ``cfg_data`` at all, and nothing said what a
core reset does to a ``RUN`` write in flight. The patched testbench
(``eco/ipe_top_eco1_bench.patch``) checks, in every run of every slice and
with writes offered in both ``axi_clk`` phases, counts of 256, 257 and 511 by
whole writes and byte 3 alone taking a count from 0 to 256 (accepted) and
from 1 to 257 (refused), each refusal followed by a read-back and a lookup
that must search the old bounds. The ``resets`` run sweeps a core reset from
-4 to +11 cycles around the AW handshake of a refused write: the write is
answered SLVERR before the reset at offsets 3 to 11 and merged again after it
at -4 to 2, in every slice. On the patched RTL the twelve runs pass, coverage
is 100% of lines and 99.1% of branches, and the mutant check catches 30 of 30
and 20 of 20 mutants. On the release 1.0 RTL the ``axi`` and ``bounds`` runs
fail (``ID`` and the first refused write), and a scratch RTL that keeps its
first merge over a core reset fails the ``resets`` run. The testbench reaches
no signal inside the design, so no check held in every run watches the slice
ports themselves.

Checks on the ECO
-----------------

On the same layout the project's own checks passed: equivalence of the final
netlist with the patched RTL (exit 0), the cell list, the SLVT share
(16.19%), the instance and macro counts (245,219 netlist instances, 50
macros), the four-state reset check on the patched RTL and on the netlist
(``ID`` read as 0x1FE0_0002), the scan shift of all 56 chains, flat timing of
the top with its four slices (SS func +17.3 / +27.3 ps, FF func +142.8 /
+9.1 ps) and the clock tree report, whose figures equal top 60's (core_clk
skew 15.8 / 16.9 / 19.9 ps at SS / TT / FF).
