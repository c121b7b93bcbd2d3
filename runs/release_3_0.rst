Release 3.0
===========

Release 3.0 is a new base of both levels, laid out from the revision 3 RTL
with the power changes of ``power_recovery.rst``: a clock gate on every Bloom,
fence and reorder bank clock, and register clock gates at the top. Its
layouts are slice 17 and top 72 (``top_gated_closure.rst``). This record
compares them with release 2.0 and gives the runs that were made for the
release.

Against release 2.0
-------------------

Release 3.0's figures come from one clean clone of commit ef1faab beside the
lock, whose layouts are bit for bit those of slice 17 and top 72. Setup is
read at SS and hold at FF unless a row says otherwise, on the sign-off
command's extraction with 5% on-chip variation. Release 2.0's are those of its
release run (``release_2_0.rst``).

.. list-table:: Slice
   :header-rows: 1

   * - Figure
     - Release 2.0 (slice 14)
     - Release 3.0 (slice 17)
   * - Setup, functional, SS
     - +20.4 ps
     - +24.0 ps
   * - Setup, functional, FF
     - +237.8 ps
     - +234.1 ps
   * - Hold, functional, SS
     - +31.4 ps
     - +38.7 ps
   * - Hold, functional and shift, FF
     - +7.8 ps
     - +10.6 ps
   * - ``core_clk`` mean insertion and skew at SS (project report)
     - 207.2 ps, 28.2 ps
     - 196.7 ps, 23.3 ps
   * - Same at TT and FF
     - 162.6 and 139.4 ps; 20.5 and 22.0 ps
     - 153.4 and 130.9 ps; 22.6 and 24.6 ps
   * - Gated bank clock pins against the registers' mean (SS to FF)
     - not gated
     - 6.9 ps before to 11.2 ps after (limit 20 ps)
   * - Static drop, worst rail
     - 0.43% (3.0 mV)
     - 0.26% (1.8 mV)
   * - Power, whole workload run
     - 103.26 mW
     - 64.49 mW (goal at most 72 mW)
   * - Utilization (cells and macros over the core)
     - 66.1%
     - 66.3%
   * - Global route, edges over adjusted capacity
     - 98
     - 32
   * - SLVT share
     - 6.72%
     - 5.95%
   * - Placed standard cells (sign-off count)
     - 50,930, of which 962 spares
     - 51,783, of which 976 spares
   * - Scan chains
     - 12 of 767 or 768
     - 12 of 768 or 769

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Release 2.0 (top 62)
     - Release 3.0 (top 72)
   * - Setup, functional, SS
     - +7.6 ps
     - +10.0 ps
   * - Setup, functional, FF
     - +150.4 ps
     - +150.5 ps
   * - Hold, functional, SS
     - +32.5 ps
     - +35.1 ps
   * - Hold, functional, FF
     - +7.3 ps
     - +7.0 ps
   * - Hold, shift, FF
     - +4.7 ps
     - +4.4 ps
   * - Setup, shift, SS
     - +4,766.6 ps
     - +4,759.0 ps
   * - Flat timing with four slices: setup at SS, hold at FF
     - +8.4 ps, +9.5 ps
     - +13.0 ps, +12.6 ps
   * - ``core_clk`` mean insertion and skew at SS (project report)
     - 477.2 ps, 25.1 ps
     - 540.9 ps, 37.4 ps (limit 30 ps, open)
   * - Same at TT and FF
     - 363.8 and 303.5 ps; 19.1 and 22.4 ps
     - 405.3 and 333.6 ps; 27.3 and 30.5 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 1.86%, 1.47%
     - 1.15%, 1.14%
   * - Power of the block, whole workload run
     - 466.62 mW
     - 289.96 mW (goal at most 335 mW)
   * - The top's own cells
     - 33.22 mW
     - 22.76 mW (goal at most 26 mW)
   * - Flops behind a clock gate
     - 188 of 7,976
     - 5,972 of 7,987
   * - Utilization
     - 65.9%
     - 66.6%
   * - Global route, edges over adjusted capacity
     - 4
     - 7
   * - SLVT share
     - 18.20%
     - 16.75%
   * - Placed standard cells (sign-off count)
     - 44,256, of which 795 spares
     - 56,898, of which 795 spares

The slice gained setup and hold with its bank gates, whose pins the tree
builder placed within 11.2 ps of the registers' mean. Its drop fell with its
power. The top gained 2.4 ps of setup at SS and kept its hold. Its register
gates and their groups took 753 delay cells at the trunk's taps (top 63:
217), its mean insertion rose by 63.7 ps, and its placed cells rose by
12,642. The skew of the top's own registers is
over the project's 30 ps at SS and FF, and stays open in ``tb/pending``
(``top_gated_closure.rst``). The spare flops' clock power is 2.38 uW a flop
in the slice (71 flops) and 1.99 uW at the top (53 flops).

Placed instances without fill, taps included, come to 289,815 with spares and
285,116 without them, 0.983 of the planned 290,000 (release 2.0: 0.928). The
final netlists hold 259,381 instances without spares and 4,699 spares.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``.ci/run`` (the test command, ``make ci``)
     - clean clone of ef1faab, empty home folder
     - passed in 1,806 s (30.1 minutes), and in 1,524 s (25.4 minutes) from
       a clean clone of 555e542, which adds the records of this run
   * - ``make layouts`` and ``make equiv-final``, then the sign-off command at
       both levels with ``--record``, then the project's checks as ``make
       signoff`` runs them
     - clean clone of ef1faab beside the lock, one commit from start to end,
       4,352 s in all
     - SIGNOFF PASS on the slice (28 checks) and on the top (29 checks, the
       power goals among them). Equivalence, the cell list, the SLVT share,
       the counts, the four-state reset check, the scan shift of all 12 and
       56 chains, flat timing, the floorplan check, the spare check and spare
       power passed. The clock tree report failed on the top's skew at SS and
       FF only.
   * - ``make views``
     - the same clone, after the sign-off
     - passed in 287 s: both levels' views written one corner a session and
       read back, 17 checks passed for the slice and 20 for the top

The sign-off command ran with ``--record``, so ``runs/signoff.csv`` holds
release 3.0's figures from this run. ``make signoff`` was not run as one
command, because its clock tree report stops it before the floorplan and
spare checks. The same steps were run one by one instead, and every step ran.
The release bars (``signoff run --release``) were not run: the open skew item
stays on the pending list, and a release allows no pending row.
