Release 3.0
===========

Release 3.0 is a new base of both levels, laid out from the revision 3 RTL
with the power changes of ``power_recovery.rst``: a clock gate on every Bloom,
fence and reorder bank clock, and register clock gates at the top. Its
layouts are slice 17 and top 73, which is top 72 with the clock trim after
routing (``top_gated_closure.rst``). This record compares them with release
2.0 and gives the runs that were made for the release.

Against release 2.0
-------------------

Release 3.0's figures come from one clean clone of commit 58fa334 beside the
lock, whose layouts are those of slice 17 and top 73. Setup is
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
     - Release 3.0 (top 73)
   * - Setup, functional, SS
     - +7.6 ps
     - +15.7 ps
   * - Setup, functional, FF
     - +150.4 ps
     - +151.6 ps
   * - Hold, functional, SS
     - +32.5 ps
     - +20.4 ps
   * - Hold, functional, FF
     - +7.3 ps
     - +6.8 ps
   * - Hold, shift, FF
     - +4.7 ps
     - +5.3 ps
   * - Setup, shift, SS
     - +4,766.6 ps
     - +4,751.5 ps
   * - Flat timing with four slices: setup at SS, hold at FF
     - +8.4 ps, +9.5 ps
     - +18.0 ps, +12.6 ps
   * - ``core_clk`` mean insertion and skew at SS (project report)
     - 477.2 ps, 25.1 ps
     - 554.5 ps, 18.3 ps
   * - Same at TT and FF
     - 363.8 and 303.5 ps; 19.1 and 22.4 ps
     - 413.9 and 338.7 ps; 14.2 and 22.9 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 1.86%, 1.47%
     - 1.15%, 1.14%
   * - Power of the block, whole workload run
     - 466.62 mW
     - 289.80 mW (goal at most 335 mW)
   * - The top's own cells
     - 33.22 mW
     - 22.60 mW (goal at most 26 mW)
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
     - 16.06%
   * - Placed standard cells (sign-off count)
     - 44,256, of which 795 spares
     - 56,645, of which 795 spares

The slice gained setup and hold with its bank gates, whose pins the tree
builder placed within 11.2 ps of the registers' mean. Its drop fell with its
power. The top gained 8.1 ps of setup at SS and kept its hold at FF. Its
register gates and their groups took 753 delay cells at the trunk's taps (top
63: 217), of which the clock trim after routing moved 50 to LVT and 47 to RVT,
so that the skew of the top's own registers meets the project's 30 ps at
every corner (top 72, untrimmed: 37.4, 27.3 and 30.5 ps). Its mean insertion
rose by 77.3 ps at SS, 13.6 ps of it from the trim, and its placed cells rose
by 12,389. The AXI4-Lite registers, which the trim leaves as they were, now
arrive 13.9 ps before the core registers' mean at SS and 7.5 ps after it at
FF (top 72: 0.3 ps before and 12.6 ps after). The spare flops' clock power is
2.38 uW a flop in the slice (71 flops) and 1.99 uW at the top (53 flops).

Placed instances without fill, taps included, come to 289,562 with spares and
284,863 without them, 0.982 of the planned 290,000 (release 2.0: 0.928). The
final netlists hold 259,128 instances without spares and 4,699 spares.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``.ci/run`` (the test command, ``make ci``)
     - clean clone of 58fa334, empty home folder
     - passed in 1,864 s (31.1 minutes)
   * - ``make signoff``: both layouts from the RTL, equivalence, the sign-off
       command at both levels, the project's checks, flat timing, the clock
       tree report, the floorplan check, the spare check and spare power
     - clean clone of 58fa334 beside the lock, empty home folder, 4,575 s
     - SIGNOFF PASS on the slice (29 checks) and on the top (30 checks, the
       power goals among them); every project check passed: the cell list,
       the SLVT share, the counts, the four-state reset check, the scan shift
       of all 12 and 56 chains, flat timing at SS and FF in both modes, the
       clock tree report at every corner and mode of both levels, the
       floorplan check, the spare check and spare power
   * - ``signoff run --release`` on the slice, then on the top
     - the same clone and build, after ``make signoff``
     - SIGNOFF PASS with the release bars on the slice (29 checks, 1,018 s)
       and on the top (30 checks, 2,561 s); nothing open
   * - ``signoff run --record`` on the top
     - the same clone and build, after the release runs
     - SIGNOFF PASS (29 checks, the record check left out as the command does
       when it writes the record), 2,498 s; six of the top's figures in
       ``runs/signoff.csv`` renewed
   * - ``make views``
     - the same clone and build
     - passed in 358 s: both levels' views written one corner a session and
       read back, 17 checks passed for the slice and 20 for the top

The release runs' check lines are in ``reports/ipe_slice_release_3_0.txt``
and ``reports/ipe_top_release_3_0.txt``, and the project's clock tree report,
flat timing and clock trim of the same build in
``reports/clock_tree_release_3_0.txt``,
``reports/flat_timing_release_3_0.txt`` and
``reports/clock_trim_release_3_0.txt``:

.. code-block:: text

   SIGNOFF PASS ipe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ipe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ipe_top   func   SS     core_clk     7918    544.0    554.5    562.2    18.3    30.0    88.3    none  PASS
   ipe_top   func   FF     core_clk     7918    327.8    338.7    350.7    22.9    30.0    81.0    none  PASS
   SS     func       18.026        0    19.359        0    55 s  met
   FF     func      137.511        0    12.576        0    60 s  met

The release runs were first started with ``--record`` as well, which the
sign-off command refuses ("CI and releases compare figures with the record;
write it in a run of your own"); they were run again without it, and the
record was renewed in a run of its own. ``make signoff`` compared the top's
figures with the record of the first run, on top 72, and every one lay within
its tolerance (setup slack +15.7 ps against +10.0 ps recorded, within
14.3 ps). The slice's layout is the first run's, and its recorded figures
stand.

Before top 73
-------------

The first record run of release 3.0, from a clean clone of commit ef1faab,
built slice 17 and top 72 and signed both off (SIGNOFF PASS, 28 and 29
checks), but the project's clock tree report failed on the top's skew (37.4
ps at SS and 30.5 ps at FF), so ``make signoff`` could not pass and the
release bars were not run. CI passed at ef1faab in 30.1 minutes. The clock
trim after routing (``top_gated_closure.rst``, section Clock trim) closed the
skew, and the record run above replaced that one.
