Slice with shared fence reads
=============================

Case 5 of the second review (the design review, row S9) found that with every
lookup in one run, the busiest fence bank takes up to 4.75 reads a lookup
against the 4 that a bank serves at one lookup every 4 cycles. The crossbar now
grants, with the round-robin winner's read, every engine that waits on the
same bank row (commit d191148). The bench's workload run measures 1000 lookups
per 1,000 cycles in its three phases, and 842 on the crossbar it replaced.

Runs
----

Slice 8 and slice 9 were placed and routed after the change, but from the
database that the flow had read from the previous netlist: the flow is told
that the copied netlist is old, so that it does not synthesize again, and it
kept its first database. The equivalence check of the routed netlist with the
RTL caught it:

::

   slice 9, routed netlist against the RTL
   the designs differ at g_fence[2].u_ram.u_macro.ce_in in frame 56
   Verdict: NOT-EQUIVALENT (exit 1)

Repair's pin swaps were suspected first, since the timing repair at the
floorplan had started from the failing register's input. A build in a folder
of its own, with pin swaps off, proved equal after global placement, but so
did slice 10, built again with the stock settings from a fresh database: the
stale database was the cause, and the pin swaps stay on. The place-and-route make include now drops a level's stages when
its netlist's content changes (commit b79ceef). Slice 10 is the first real
layout of the change.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Setup SS (ps)
     - Hold (ps)
     - Global route
     - Equivalence
   * - slice 7 (before the change)
     - 151.20 x 191.27
     - +21.6
     - +10.7
     - 24 edges
     - equal
   * - slice 9
     - 152.064 x 191.268
     - not read
     - not read
     - not read
     - not equal (previous netlist)
   * - slice 10
     - 152.064 x 191.268
     - +24.8
     - +10.2 (FF)
     - 21 edges
     - equal

Slack is the sign-off's slack check (``--only slack,clocks,electrical``) on
slice 10. The outline grew by 0.92 um of width for the crossbar's row
compares, to 29,096 um2 against the frozen 29,500 um2. Slice 10's own clock
tree report gives a mean insertion of 204.9 ps at SS and 136.1 ps at FF, with
skews of 20.3, 18.0 and 18.9 ps; from a strong driver at the pin, as in the
top, the views record 190 ps at SS and 129 ps at FF.

Clock tree tried with less insertion
------------------------------------

The top balances all its registers to the slices' registers, so the slice's
insertion adds to the whole block's. The tree was tried in a folder of its own
on the slice of the change:

.. list-table:: Slice clock tree trials, project clock tree report, ps
   :header-rows: 1

   * - Trial
     - Mean SS
     - Mean FF
     - Skew SS / TT / FF
   * - stock settings
     - 204.9
     - 136.1
     - 20.3 / 18.0 / 18.9
   * - clock gates cloned
     - 197.2
     - 130.1
     - 20.4 / 18.7 / 20.7
   * - cloned, and the builder's spacing rule on every clock net
     - 195.8
     - 129.6
     - 23.7 / 20.7 / 21.5

Larger buffers, a BUFx24 root, tighter slew targets and other clustering gave
a later tree at the clock tree stage. The depth comes from the clock gates:
6,588 of the 9,063 registers sit behind 49 gates, and each engine's load gate
clocks 163 registers spread over most of the slice. The trials were not taken
into the slice, since they gain under 1 ps of the top's OCV for 81 more clock
gates and, in the faster one, a skew 1.3 ps inside the builder's 25 ps target.
