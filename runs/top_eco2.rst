Top, release 2.1: older and ID revision 3 on the release 2.0 spares
==================================================================

Release 2.1 adds the result bit ``older`` and raises ``ID`` to 0x1FE0_0003
(the user guide, section Result word). Release 2.0 is taped out, so the change
is made by metal alone on the routed release 2.0 top (run top 62), with the
top's spare cells. The slices are untouched. The RTL change is
eco/ipe_top_eco2_rtl.patch and the layout change is the edit file
eco/ipe_top_eco2.txt, which the spare stage (flow/scripts/spare_eco.tcl)
applies.

Plan
----

This section was written, and the estimates below were made, before the first
run of the change's layout stage.

``older`` is 1 when a bit of ``mask`` above bit ``run`` is 1. Formed after the
result output register it would need about 12 gates and a buffer to the west
pin, about 400 ps against the 338 ps that the result budget leaves. It is
therefore registered. The RTL forms it from the output register's inputs and
holds it in its own register, ``u_result_out.older_q``, loaded under the same
enable as the other result fields, so the bit leaves with its result.

In gates, with the run bits r2 r1 r0 and mask bits m7 to m1 at the register's
inputs, ``older`` is a two-way choice on r2 of the same form on each half:

* runs 0 to 3: ``older`` is 1 if any of m4 to m7 is set, if m3 is set and run
  is below 3, if m2 is set and run is below 2, or if m1 is set and run is 0.
  With r1 as the select, this is one OAI21 of two AOI21 terms.
* runs 4 to 7: the same with m7, m6 and m5.
* The inverted result of the r2 choice (an OAI22) feeds the load mux (an AOI22
  with the enable, its complement and the flop's QN), whose output is the
  spare flop's D. The flop then holds ``older`` itself, in the same sense as
  the RTL register, and its QN is inverted once more to drive the pin.

The gates are taken from the two light clusters beside the output register.
Each spare is taken from the nearest cluster that still holds one of its
kind: c38 lies 10 to 13 um below the register's inputs, c46 20 to 23 um
above them. The gates on the latest inputs (run bit 1, mask bit 1 and the
enable) are in c38 with the flop, the decode of masks 4 to 7 in c46.

.. list-table:: Gate-level patch
   :header-rows: 1

   * - Spare
     - Cluster
     - Function
     - Inputs
   * - spare_c38_inv_0
     - c38
     - not run[0]
     - _12437_
   * - spare_c46_inv_1
     - c46
     - not run[2]
     - net20388
   * - spare_c38_or2_0
     - c38
     - mask[6] or mask[7]
     - net19712, _12485_
   * - spare_c46_or2_0
     - c46
     - mask[4] or mask[5]
     - net20248, _12477_
   * - spare_c46_nor2_0
     - c46
     - none of masks 4 to 7
     - the two OR2 outputs
   * - spare_c46_inv_0
     - c46
     - any of masks 4 to 7
     - the NOR2 output
   * - spare_c38_nor2_0
     - c38
     - neither mask[2] nor mask[3]
     - _12465_, _12469_
   * - spare_c38_nand2_0
     - c38
     - any of masks 2 to 7
     - the two NOR2 outputs
   * - spare_c46_aoi21_0
     - c46
     - runs 0 to 3, run[1] set: not (mask[3] and not run[0], or masks 4 to 7)
     - _12469_, not run[0], masks 4 to 7
   * - spare_c38_aoi21_0
     - c38
     - runs 0 to 3, run[1] clear: not (mask[1] and not run[0], or masks 2 to 7)
     - net20321, not run[0], masks 2 to 7
   * - spare_c38_oai21_0
     - c38
     - ``older`` for runs 0 to 3
     - _12441_ (run[1]) and the two AOI21 outputs
   * - spare_c46_nand2_0
     - c46
     - runs 4 to 7, run[1] set: not (mask[7] and not run[0])
     - _12485_, not run[0]
   * - spare_c46_aoi22_0
     - c46
     - runs 4 to 7, run[1] clear: not (mask[5] and not run[0], or mask[6] or mask[7])
     - _12477_, not run[0], masks 6 and 7 on both B inputs
   * - spare_c46_oai21_0
     - c46
     - ``older`` for runs 4 to 7
     - _12441_ and the NAND2 and AOI22 outputs
   * - spare_c38_oai22_0
     - c38
     - not ``older``, chosen by run[2]
     - not run[2], runs 4 to 7, net20388, runs 0 to 3
   * - spare_c38_aoi22_0
     - c38
     - D: ``older`` under the load enable, else the held value
     - net22254 (enable), not ``older``, net22260 (enable inverted), flop QN
   * - spare_c38_flop
     - c38
     - the ``older`` register, clock and scan chain as in release 2.0
     - D from the AOI22
   * - spare_c38_inv_1
     - c38
     - drives ``result_data[29]`` from QN, in place of its tie cell _51914__9
     - scan_chain_0_12 (QN)
   * - spare_c01_nand2_0
     - c01
     - a RUN or CONFIG read overrides ID
     - QN of read_run_q and read_config_q
   * - spare_c01_nor2_0
     - c01
     - ID bit 0 of revision 3
     - QN of read_id_q, the NAND2 output
   * - spare_c01_or2_0
     - c01
     - ``s_axi_rdata[0]``: the RUN read's bit 0 (net589) or ID bit 0
     - net589, the NOR2 output; drives output590/A

The AND of the ID term with the two overriding reads keeps the gates equal to
the patched RTL in every register state, also where ``read_id_q`` and
``read_run_q`` are both 1, which the proof allows although the slave never
reaches it. A model of the gates was compared with the RTL's functions over all
2,048 inputs of ``older`` and all 16 register states of bit 0 before the edit
file was written.

Every tapped net is named in the edit file. Run bit 2 and mask bits 1, 4 and
6 are taken after their first hold buffer, because their nets ahead of it use
M5 or M6, and a touched net is routed again whole. With those taps, every
touched net starts on M1 to M4, and the change routes on M2 to M4 only
(``ECO_LAYERS`` in flow/spare_eco.mk, read by this stage alone). The router's
pin access adds M1 and V1 at each reconnected pin. V4 and every layer above it
are frozen in the sign-off configuration signoff/ipe_top_eco2.toml.

Estimates
---------

``make eco-estimate`` applies the edit file to the routed top in one timing
session a corner, with the extracted release 2.0 parasitics for untouched nets
and a lumped wire of each touched net's half perimeter at 0.18 fF/um, the
signal layers' capacitance. The clock path carries its derate, and the
figures include the common path credit.

.. list-table:: Estimated slack of the new paths, ps (release 2.0 layout, before routing the change)
   :header-rows: 1

   * - Path
     - Budget
     - SS setup
     - FF hold
   * - reorder queue (u_rob.queue_read_q[0]) to spare_c38_flop/D through ``older``
     - one core cycle
     - +42.4
     - n/a
   * - ``result_ready`` to spare_c38_flop/D through the enable
     - 355 input budget
     - +38.2
     - +25.7
   * - spare_c38_flop to ``result_data[29]``
     - 355 output budget
     - +109.1
     - +44.4
   * - ``read_*_q`` to ``s_axi_rdata[0]``
     - 640 output budget, axi_clk
     - +279.5
     - +79.3

At SS the spare flop's clock arrives 444.1 ps early and 515.9 ps late, 5.0 ps
before the result register (fields_q[24], 449.1 and 520.9 ps). Before the
edits the top's worst setup slack is +7.6 ps, on a path that the change does
not touch.

Equivalence
-----------

The spare flop keeps its name, so it cannot be paired with
``u_result_out.older_q`` by name. The pairing is left to the equivalence
tool's register search (mode replace with free registers). The flop holds the
register's value in the same sense, so the search needs no complement, and
its QN is inverted before the pin.

That plan did not hold for the project's check (section Runs below). The
register search found no relation on its own, so ``make eco-equiv`` gives the
search the pairing as a hint: ``eco/ipe_top_eco2_pairs.txt`` names
``spare_c38_flop`` for ``u_result_out.older_q``, and the hint folder is the
patched RTL's synthesis stages with that flop in the register's row, through
pin QN in the inverted sense, as the synthesized register has it. A hint is
not believed, so the proof still shows the pair equal; a pair that names no
register of the stages stops the step.

Goals
-----

Set from the edit file before the first run, in signoff/ipe_top_eco2.toml:
no cell added, removed, resized or moved, and ``nets_rerouted`` at most 40,
the nets that the edits create (19) or touch (21).

Runs
----

The first run of ``make eco-layout`` gave the detailed router the change's
range as its own (``-top_routing_layer M4``). It took every untouched wire
above M4 for a violation:

::

   spare eco: 10631 untouched nets rerouted
   spare eco: router violations 71897, route 16.2 s
   [ERROR FLW-0983] The router left 71897 violations.

The range now goes to the global router alone (``set_routing_layers``), and
the detailed router keeps the top's range and follows the change's guides. The
second run routed the touched nets in 1.6 s with no violation and rerouted no
other net.

The first frozen check then counted one removed cell with every other figure
at its goal. The edit had disconnected the tie cell ``_51914__9`` that drove
``result_data[29]``, and a cell with no connection drops out of the netlist
that the check reads. The tie cell now drives a net of its own
(``result_data29_tie``), which has no load and no wire, so the goal stands
unchanged and ``nets_rerouted`` stays 40:

::

   cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 40   (first run)
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 40   (tie cell on its own net)

The project's equivalence check gave no answer on the first try (exit 2, "no
relation between the registers was found"), with the hints of the patched
RTL's synthesis and also with release 2.0's. The hints pair each RTL register
with a flop of the synthesized netlist, and ``u_result_out.older_q`` was paired
with a flop that the layout does not have. ``make eco-equiv`` now names
``spare_c38_flop`` in that row (``eco/ipe_top_eco2_pairs.txt``), and the proof
passes. The sign-off command's own ``equiv`` and ``rtl`` checks paired the
spare flop unaided.

Layers
------

``make eco-layers`` compares the DEFs of release 2.0 and the change, shape by
shape on each layer:

.. list-table:: Shapes that differ from release 2.0 (the change built at commit c0b35b0)
   :header-rows: 1

   * - Layer
     - Added
     - Removed
   * - M1, V1
     - 90, 90
     - 75, 75
   * - M2, V2
     - 444, 173
     - 242, 52
   * - M3, V3
     - 481, 129
     - 122, 16
   * - M4
     - 204
     - 28
   * - V4 to M9
     - 0
     - 0

Seven masks change: M1, V1, M2, V2, M3, V3 and M4. The M1 and V1 shapes are
the router's pin access at the reconnected pins. The sign-off command's frozen
check agrees, with no change on ``base_layers`` or on V4 to M9.

Timing
------

.. list-table:: New paths measured on the change's routed layout (``make eco-measure``), ps
   :header-rows: 1

   * - Path
     - SS setup, estimate
     - SS setup, measured
     - FF hold, estimate
     - FF hold, measured
   * - ``result_ready`` to spare_c38_flop/D through the enable
     - +38.2
     - +34.6
     - +25.7
     - +27.5
   * - reorder queue to spare_c38_flop/D through ``older``
     - +42.4
     - +62.0
     - n/a
     - n/a
   * - spare_c38_flop to ``result_data[29]``
     - +109.1
     - +94.2
     - +44.4
     - +59.7
   * - ``read_*_q`` to ``s_axi_rdata[0]``
     - +279.5
     - +295.8
     - +79.3
     - +75.8

The routes of the ``older`` path came out shorter than the half perimeters
that the estimate gave its bounced nets, and the output path longer, since
``result_data[29]`` runs 114 um on M2 to M4 to the west pin. At FF the setup
slack of every new path is above +160 ps, and at SS the hold slack above
+60 ps.

The sign-off command's slack, clocks and electrical checks on the change
(partial run, out folder ``build/signoff_runs/eco2_timing``) passed. The
top's worst paths are release 2.0's, which the change does not touch:

.. list-table:: Worst slack before and after, ps (sign-off command)
   :header-rows: 1

   * - Mode and corner
     - Setup, 2.0
     - Setup, 2.1
     - Hold, 2.0
     - Hold, 2.1
   * - func SS
     - +7.6
     - +7.7
     - +32.5
     - +32.5
   * - func TT
     - +107.7
     - +107.7
     - +19.3
     - +19.3
   * - func FF
     - +150.4
     - +150.4
     - +7.3
     - +7.3
   * - shift SS
     - +4766.6
     - +4766.5
     - +32.5
     - +32.5
   * - shift FF
     - +4866.5
     - +4866.4
     - +4.7
     - +4.7

Port skew stays 19.1 ps and clock skew 52.6 ps as the command measures them.
The project's clock tree report gives ``core_clk`` 25.3 ps of skew at SS and
477.2 ps mean insertion, and flat timing with the four slices +8.5 ps setup
at SS and +9.5 ps hold at FF.

DRC, LVS and the rest of the sign-off
-------------------------------------

The change's whole sign-off and its release run are in ``release_2_1.rst``.
LVS passed (7 of 7): the kit has no LVS deck, and the command traces the GDS's
metal and vias to the cells' pins, the slices by their LEF pins. DRC passed
(3 of 3) with the command's stock markers left unjudged. The DRC deck ran on
390 of the die's 1,950 windows of 10 um, which the seed draws, and it was not
established whether the windows of the change were among them. The router's
rule check, which the command runs on every wire of the die, found no marker,
the change's wires included. The antenna check does not apply on this kit.

Not run
-------

- No timing of the spare flop's capture of ``older`` in scan capture mode,
  which no mode constrains, as for every register.
- No DRC draw aimed at the change's windows (above).
- The release 2.0 mutants at other seeds and the change's are compared in
  ``top_eco2_bench.rst``; no seed other than the configured one runs in CI.
