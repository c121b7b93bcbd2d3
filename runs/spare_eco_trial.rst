Spare cell ECO trial
====================

This run tried the metal-only ECO stage on both routed levels of release 2.0
(slice 14 and top 62) on 2026-12-26, at 10:40 UTC from commit fac4f0e with
``make spare-eco-trial``. Its start DEFs are bit for bit those of the release
run's clean clone of the same commit. Each level had one spare NAND2 and the
spare flop of one cluster wired into scratch logic. The NAND2's inputs came
off their tie net onto two register outputs, as new loads, and its output
went onto a new net that replaced the tie at the flop's D. The logic
has no purpose beyond the trial.

The stage
---------

``flow/scripts/spare_eco.tcl`` reads a routed database and applies an edit
file. It opens an incremental global route, reconnects the pins, rips up the
wires of every net that gained or lost a pin, routes those nets globally and
in detail, and writes a new DEF and database. It does not update the netlist,
remove fill, repair or place. It stops with an error on a name it cannot find,
on a net left with two drivers or with loads and no driver, on an input of an
edited cell left open, on any router violation, and on any cell that was
added, removed, moved or resized. It restores the don't-touch flags that it
lifted, so a used spare stays protected.

You write one edit a line, and ``#`` starts a comment:

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
   * - ``level NAME``
     - stops unless the database holds this level
   * - ``net NAME``
     - creates a net, which must not exist yet
   * - ``connect INSTANCE PIN NET``
     - moves the pin onto the net, off the net it was on
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net (an input must be connected again later in the file)

Names are those of the database, as the DEF prints them. The trial's edits
are ``eco/spare_trial/ipe_slice.txt`` and ``eco/spare_trial/ipe_top.txt``.
``make spare-eco-trial-slice`` and ``make spare-eco-trial-top`` copy the
routed level into ``build/spare_trial/LEVEL``, run the stage there, and run
the sign-off command's frozen check on the result with
``signoff/LEVEL_spare_trial.toml``. That check starts from the release's
``6_final.def`` and keeps the base layers, placement, clock tree, ports, pins,
pin order and outline.

Results
-------

Both levels routed the change with no violation, and the frozen check passed
at both with no cell added, removed, resized or moved. The router rerouted no
net that the edits did not touch. The stage compares every net's wiring before
and after the route, and the frozen check's ``nets_rerouted`` equals the
number of touched nets at each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Start DEF (sha256, first 12)
     - ``daabc2ff252b``
     - ``e1a04ea28a0b``
   * - Trial DEF (sha256, first 12)
     - ``f853a4c1825f``
     - ``98e598e3a04c``
   * - Cells in the database
     - 118,625
     - 251,475
   * - Cluster used
     - c05
     - c12
   * - Nets touched (one new)
     - 4
     - 4
   * - Router violations
     - 0
     - 0
   * - Untouched nets rerouted (stage)
     - 0
     - 0
   * - Route time (global and detailed)
     - 2.3 s
     - 3.1 s
   * - Stage time
     - 5.6 s
     - 5.6 s
   * - Frozen check
     - PASS, 7 of 7 items, 104 s
     - PASS, 7 of 7 items, 103 s
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 4
     - 4

The slice's touched nets were ``_04893_`` and ``_06297_`` (the register
outputs ``g_engine[14].u_engine.read_data[71]`` and
``g_engine[8].u_engine.key[67]``), ``spare_c05_tie0_net`` and the new
``spare_trial_c05_nand``. The top's were ``_00597_`` and ``_00579_``
(``u_run_bounds.bounds_q[577]`` and ``bounds_q[559]``),
``spare_c12_tie0_net`` and ``spare_trial_c12_nand``. Each target took under
two minutes, nearly all of it in the frozen check. The stage's report at the
top:

::

   spare eco: touched _00579_                                  edited  driver 1 loads   5 wire    14.27 um
   spare eco: touched _00597_                                  edited  driver 1 loads   5 wire    21.70 um
   spare eco: touched spare_c12_tie0_net                       edited  driver 1 loads  27 wire     4.46 um
   spare eco: touched spare_trial_c12_nand                     created driver 1 loads   1 wire     1.15 um
   spare eco: 0 untouched nets rerouted
   spare eco: router violations 0, route 3.1 s
   spare eco: 251475 cells, none added, removed, moved or resized

and the frozen check's verdict on the slice:

::

   PASS  frozen       7 of 7 items passed, 104 s
   SIGNOFF PARTIAL ipe_slice_spare_trial (not signed off): 1 passed; not run: ...

The same edits had first been run on earlier builds of both levels, before the
plan review's mixes and the top's final ECO. That slice (start DEF
``cce5bb5d2698``), whose clusters held two tie cells, gave 5 touched nets,
both tie nets among them, and that top (``b1ffab717c6a``) gave 4. Both routed
with no violation, rerouted no other net and passed the frozen check, with
``nets_rerouted`` at 5 and 4.

The first DEF written for the top carried four routing blockages on M1 to M4
over the eFuse keep-out that the release DEF lacks. The flow's final stage
deletes the routing obstructions before it writes ``6_final.def`` and keeps
them in the database. The stage now does the same. At both levels the trial
DEF differs from the release's only in the touched nets, the net count and
the header line.

Checks of the checks
--------------------

Nine bad edit files each stopped the stage with exit 1, and none wrote a DEF.
They named an unknown instance, pin or net, another level, an unknown line, a
supply pin and an existing net, drove a net twice and left an input open. A
copy of the stage that moved one placed cell by a site stopped on the cell
check. A copy of the earlier slice build's trial DEF with that cell moved
failed the frozen check on ``base_layers`` and ``placement``:

::

   FAIL  frozen       5 of 7 items passed, 64 s
           fail base_layers: 2 changes: _53573_ (INVx1_ASAP7_75t_SL gone from 33.588 116.1 MY), ...
           fail placement: 1 changes: _53573_ (was 33.588 116.1 MY, is 33.642 116.1 MY)

Not checked
-----------

Timing was not run on either trial. Each register output gains a NAND2 input
as a load, and the new path into the spare flop is untimed here. No GDS was
written for the trial, so the DRC and LVS decks did not run, and the router's
own count is the only rule check. The kit has no antenna rules. No
equivalence check, gate-level simulation or scan shift was run, since the
function is scratch by design. The spare flop's chain pins were not touched.
Parasitics were not extracted.

The trial's net names come
from synthesis and hold only for this netlist. A real change must take its
names from the netlist that it edits.
