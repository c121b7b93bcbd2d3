Power recovery (release 3.0)
============================

Release 3.0 must bring the block's power over the testbench's workload run
from 466.75 mW to at most 335 mW, the slice from 103.26 mW to at most 72 mW
and the top's own standard cells from 33.35 mW to at most 26 mW, with every
other target held. This record breaks the power of the release 3.0 base down
by its causes, sets out the fixes with their estimates before any of them was
laid out, and then gives what the power check measured after each.

Every figure is the sign-off command's power check: the final netlist of a
level at the typical corner in mode func, with the activity of the whole
``workload`` run (19,021.7 ns), extracted parasitics and the specification's
macro estimates (3 mW for each 256x64 bank, 5 mW for each 256x128 bank and
2.5 mW for each reorder bank). The macro figures rest on the fakeram Liberty
models, so they are estimates. The tables are written by
``scripts/power_breakdown.py`` (``make power-breakdown``) from the run's
``power/instances.tsv``, its activity and the netlist of the layout that it
judged. The script sorts every instance into one group: macros by kind, flops,
the clock tree (every buffer, inverter, clock gate and clock select between a
clock port and a clock pin, found by tracing the netlist), data buffers,
other combinational cells, and the fill and tap cells. Leakage is a group of
its own. A flop counts as gated when a clock gate stands between it and the
clock port. The script fails on a power table, activity file, report or
netlist that it can't read in full, and ``make test-power-breakdown`` shows it
rejecting three faulty inputs.

The base
--------

The base is commit 04337dd, the first layout of revision 3 (slice 15 and top
63). The slice's figures come from its whole sign-off run and the top's from
the power check alone (``--only power``) on the same build.

.. include:: power/slice_base.rst

.. include:: power/top_base.rst

Where the power goes
--------------------

In the slice, 44.00 mW are the specification's fixed estimates. Of the rest,
46.29 mW is the banks' own Liberty power, and nearly all of it is their clock
pins: the fakeram model charges 1.345 pJ on every rising clock edge whether
or not ``ce_in`` is set, which is 3.77 mW a bank at 1.4 GHz. Every bank's
clock pin sees every edge, while the Bloom banks are enabled for 0.131 to
0.156 of the run and the fence banks for 0.219 to 0.238. The slice's own
cells take 11.33 mW and its leakage 1.64 mW, nearly all of it in the banks.
The engines' registers are already gated, and the ungated registers that
remain (the input queue's 749 flops, 1.20 mW, and the response queue's 274)
are small beside the banks.

At the top, 418.03 mW are the four slices at their own run's figure and the
reorder banks' estimates. The reorder banks' Liberty power is 15.11 mW, both
clocks of both banks on every edge at enable duties of 0.263. The top's own
cells take 33.35 mW. Only 188 of its 7,978 flops (2.4%) are gated, and those
are in the reorder buffer. The request spine's flops draw 5.81 mW, the
dispatch queues' 4.12 mW and the run bounds' 1.17 mW, and the clock tree that
feeds them 8.42 mW. The data buffers (8.17 mW) are mostly the repeaters of
the spine's and the fill port's long wires, which the ungated spine and
dispatch registers toggle on every cycle whether or not a lookup passes.

Since the leakage is 1.64 mW in a slice and 0.39 mW at the top, a change of
threshold voltage can't reach the goals. The clocks can.

Plan
----

Each fix is estimated at the duties above before its first layout. The
timing estimates read the routed base at SS with the 5% derate and at FF
(``make macro-gate-estimate``, ``flow/scripts/macro_gate_estimate.tcl``) and
the clock gate's Liberty figures (ICGx2 at SS: setup about 58 to 68 ps on
``ENA``, clock to ``GCLK`` about 21 to 27 ps at a light load).

.. list-table::
   :header-rows: 1

   * - Fix
     - Cause (base figure)
     - Estimated saving
     - Timing estimate
   * - Gate each Bloom and fence bank's clock by the bank's enable, with the
       gate beside the bank's clock pin
     - 46.29 mW of bank Liberty power in each slice, 3.77 mW a bank at every
       duty
     - 3.77 mW x (1 - duty) a bank: 25.9 mW for the Bloom banks and 11.6 mW
       for the fence banks, 37.5 mW a slice and 150 mW for the block
     - The enables reach ``ce_in`` with at least 125.7 ps at SS. The gate
       asks 10 to 20 ps more setup than the bank and its clock input runs one
       gate delay ahead of the bank's pin, so at least 70 ps remain. Read data
       leaves the banks with at least 112.4 ps at SS while their pins arrive
       within 12 ps of the registers' mean. Hold into the banks at FF is at
       least 17.2 ps, and a pin that arrives later loses as much, which the
       flow's hold repair covers.
   * - Gate the top's run bounds, request spine and dispatch registers, each
       gate enabled from a register in the stage's own band
     - 692 + 2,968 + 2,240 ungated flops drawing 1.17 + 5.81 + 4.12 mW, and
       their share of the 8.42 mW clock tree
     - The run bounds are written only over AXI4-Lite, so nearly all of
       their 1.17 mW. A request stage carries the lookups of one slice (duty
       0.131 at the slice port), so about 0.87 of its 5.81 mW. The dispatch
       slots are written on lookups (duty 0.526), so about half of 4.12 mW.
       With the leaf buffers behind the gates, 8 to 11 mW of the top's own
       cells.
     - Given for each gate in ``runs/top_clock_gates.rst``, before its RTL.
   * - Gate the reorder banks' write and read clocks, each by its own enable,
       last, and keep it only if flat timing holds
     - 15.11 mW of Liberty power for two banks, both clocks on every edge at
       duties of 0.263
     - 4 x 3.77 mW x 0.737, about 11 mW of the block, none of it in the top's
       own cells
     - The read enable reaches ``ren_in`` with 52.3 ps at SS, which the
       gate's extra setup and lead leave at about 10 ps. Write enable
       132.5 ps, read data 263 ps, hold at FF 34 ps.

The three fixes together give about 65 mW a slice and 300 to 310 mW for the
block.

A gated bank that keeps ``ce_in`` and one that ties it high are the same
function. The gate is enabled by the same signal as ``ce_in``, so the bank
sees a rising clock edge only in a cycle whose ``ce_in`` is high, and an edge
with ``ce_in`` high reads or writes the same in both. Between enabled edges
the bank's read data holds in both, because the model changes ``rd_out`` only
on an enabled edge. Each bank's read data is captured in the cycle after its
enabled edge (the Bloom block registers under ``read_valid`` and the
engines' fence capture one cycle after their grant), never later, so no
reader sees a difference. The RTL keeps ``ce_in`` on the enable, so that the
bank model and the equivalence check see the enable at the bank itself.

Measured
--------

Release 3.0's record run (``runs/release_3_0.rst``) signed off slice 17 and
top 73 from commit 58fa334 with every fix of the plan in place. Its power
checks give the tables below, written by the same script. (The first record
run, at commit ef1faab on top 72 before the clock trim, gave 289.96 mW for
the block and 22.76 mW for the top's own cells.)

.. include:: power/slice_3_0.rst

.. include:: power/top_3_0.rst

.. list-table:: Each fix, estimated before its layout and measured
   :header-rows: 1

   * - Fix
     - Estimated saving
     - Measured
   * - Bank clock gates in the slice
     - 37.5 mW a slice
     - The banks' Liberty power fell from 46.29 to 8.06 mW a slice (38.23
       mW). The slice draws 64.49 mW against 103.26 mW, 38.77 mW less, and
       155.1 mW less for the four slices.
   * - Register gates at the top (run bounds, request spine, dispatch)
     - 8 to 11 mW of the top's own cells
     - The top's own cells draw 22.60 mW against 33.35 mW, 10.75 mW less.
       The flops fell from 14.68 to 5.77 mW, the data buffers from 8.17 to
       7.06 mW and the combinational cells from 1.95 to 1.83 mW. The clock
       tree fell only from 8.42 to 7.78 mW, because the gated groups took
       753 delay cells at their taps where top 63 had 217.
   * - Reorder bank gates
     - about 11 mW
     - The reorder banks' Liberty power fell from 15.11 to 3.99 mW (11.12
       mW).

The block draws 289.80 mW against 466.75 mW at the base, 176.95 mW less.
Gating coverage rose from 2.4% to 74.8% of the top's flops (dispatch 2,208 of
2,244, request spine 2,944 of 2,972, run bounds 632 of 693). The slice's
coverage is unchanged at 6,588 of 9,226 flops, since its new gates clock
banks, not flops.

Not done: the slice's input queue (749 ungated flops, 1.20 mW at the base) and
response queue, the top's response spine (744 flops, 1.29 mW) and fill router
(477 flops, 0.95 mW) stay ungated. The goals were met without them, and the
response spine's ready comes from the reorder buffer's grant, which no gate's
enable may take. Nothing in this record is claimed that the power check did
not show.

Whole run and streaming
-----------------------

The figures above are over the whole workload run, in which lookups stream in
five measuring phases at one lookup a cycle and the rest of the time is spent
loading fills and draining. While lookups stream, each slice takes one lookup
in four cycles, against 0.131 over the whole run, and the banks, engines and
queues are busier. No power check was run over a streaming phase alone. An
estimate scales the measured figures by the duties:

- Bloom banks at a duty of 0.25 (0.140 over the run) and fence banks at 0.44
  (0.229 over the run, taking every fence access of the run as a lookup
  read) raise the slice's bank power from 8.06 to about 14.9 mW.
- The slice's own cells, 10.88 mW over the run, are taken at 0.25 / 0.131
  times that figure, about 20.8 mW. This overstates them, since the ungated
  part of the clock tree does not scale.
- At the top, the own cells are taken at 1.0 / 0.526 times 22.60 mW, about
  43 mW, and the reorder banks at a duty of 0.5, about 7.6 mW.

That gives about 81 mW a slice and about 380 mW for the block while lookups
stream, as an upper estimate and not a measured figure. Supply and IR
planning for the streaming phases should use it rather than the whole-run
figure.
