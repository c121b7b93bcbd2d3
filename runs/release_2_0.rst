Release 2.0
===========

Release 2.0 is a new base of both levels, laid out again from the revision 2
RTL (release 1.0's RTL with the first functional ECO merged) with spare cells
for metal-only changes. Its layouts are slice 14 and top 62
(``spares_layout.rst``). This record compares them with release 1.0 and gives
the release runs.

Against release 1.0
-------------------

Release 1.0's figures are those of slice 11 and top 60 as the release run of
release 1.1 rebuilt them from commit 0e7f11a, which equal the closing run's.
Release 2.0's come from the clean clone of commit fac4f0e below, whose two
final DEFs are bit for bit those on which the sign-off figures were first read.
Setup is read at SS and hold at FF unless a row says otherwise, on the
sign-off command's extraction with 5% on-chip variation.

.. list-table:: Slice
   :header-rows: 1

   * - Figure
     - Release 1.0 (slice 11)
     - Release 2.0 (slice 14)
   * - Setup, functional, SS
     - +17.7 ps
     - +20.4 ps
   * - Setup, functional, FF
     - +220.4 ps
     - +237.8 ps
   * - Hold, functional, SS
     - +41.5 ps
     - +31.4 ps
   * - Hold, functional and shift, FF
     - +9.0 ps
     - +7.8 ps
   * - Setup, shift, SS
     - +6,541.7 ps
     - +6,557.2 ps
   * - ``core_clk`` mean insertion and skew at SS (project report)
     - 196.1 ps, 21.7 ps
     - 207.2 ps, 28.2 ps
   * - Same at TT and FF
     - 152.8 and 130.3 ps; 20.5 and 21.3 ps
     - 162.6 and 139.4 ps; 20.5 and 22.0 ps
   * - Static drop, worst rail
     - 0.24% (1.7 mV)
     - 0.43% (3.0 mV)
   * - Power, sustained workload
     - 102.97 mW
     - 103.26 mW
   * - Utilization (cells and macros over the core)
     - 65.9%
     - 66.1%
   * - Global route, edges over adjusted capacity
     - 104
     - 98
   * - SLVT share
     - 4.99%
     - 6.72%
   * - Placed standard cells (sign-off count)
     - 50,570
     - 50,930, of which 962 spares

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Release 1.0 (top 60)
     - Release 2.0 (top 62)
   * - Setup, functional, SS
     - +18.8 ps
     - +7.6 ps
   * - Setup, functional, FF
     - +155.3 ps
     - +150.4 ps
   * - Hold, functional, SS
     - +32.0 ps
     - +32.5 ps
   * - Hold, functional, FF
     - +6.2 ps
     - +7.3 ps
   * - Hold, shift, FF
     - +3.8 ps
     - +4.7 ps
   * - Setup, shift, SS
     - +4,759.4 ps
     - +4,766.6 ps
   * - Flat timing with four slices: setup at SS, hold at FF
     - +15.2 ps, +9.1 ps
     - +8.4 ps, +9.5 ps
   * - ``core_clk`` mean insertion and skew at SS (project report)
     - 481.7 ps, 15.8 ps
     - 477.2 ps, 25.1 ps
   * - Same at TT and FF
     - 366.4 and 305.0 ps; 17.0 and 20.1 ps
     - 363.8 and 303.5 ps; 19.1 and 22.4 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 1.85%, 1.46%
     - 1.86%, 1.47%
   * - Power of the block, sustained workload
     - 464.35 mW
     - 466.62 mW
   * - Utilization
     - 65.7%
     - 65.9%
   * - Global route, edges over adjusted capacity
     - 2
     - 4
   * - SLVT share
     - 15.96%
     - 18.20%
   * - Placed standard cells (sign-off count)
     - 42,651
     - 44,256, of which 795 spares

The slice gained setup and lost 1.2 ps of hold at FF. Its drop rose from 0.24%
to 0.43%, still under its 1.0% share, with the same power. In both releases
the worst point is a buffer of the slice's clock tree at the engine channel's
west edge: a leaf buffer in release 1.0 and a buffer of the tree's fourth
level in release 2.0, whose tree is built anew around the spare flops. The
slice's skew rose to 28.2 ps at SS, 1.8 ps under the 30 ps limit. The top lost
11 ps of setup at SS on the path from the south response spine into reorder
bank 0, and kept its hold. Its insertion delay fell by 4.5 ps, and its skew
rose by 9.3 ps, still within the limit. The spare flops' clock power is 0.15
mW a slice and 0.08 mW at the top (``make spare-power``).

Spares
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Clusters (mix)
     - 43 (16 light, 20 full, 7 engine)
     - 53 light
   * - Spare cells, scan flops among them
     - 962, 57
     - 795, 53
   * - Share of the level's other standard cells
     - 1.93%
     - 1.84%
   * - Worst standard cell to its nearest centre
     - 14.65 um (reach 20 um)
     - 25.97 um (reach 30 um)
   * - Chains
     - 12 of 767 or 768
     - 8 of 997
   * - Unused flops' clock power at TT
     - 2.55 uW a flop
     - 1.59 uW a flop

Placed instances without fill, taps included, come to 273,761 with spares and
269,118 without them, 0.928 of the planned 290,000 (release 1.0: 270,716).
The final netlists hold 243,383 instances without spares and 4,643 spares.

Release runs
------------

Three runs make the release, all on 2026-12-26.

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``.ci/run`` (the test command, ``make ci``)
     - clean clone of fac4f0e, empty home folder
     - passed in 1,172 s (19.5 minutes)
   * - ``make signoff``
     - clean clone of fac4f0e, empty home folder
     - passed in 3,024 s (50.4 minutes): SIGNOFF PASS on the slice (28
       checks) and on the top (29), lock not applicable away from the lock;
       equivalence, cell list, SLVT share, counts, four-state reset, scan
       shift of every chain, flat timing, clock tree report, floorplan check,
       spare check and spare power all passed
   * - ``signoff run signoff/ipe_slice.toml --release``, then the same for
       ``ipe_top``
     - checkout of 2ead1aa beside the lock, on that clone's build
     - SIGNOFF PASS on the slice (29 checks, lock included) and on the top
       (30 checks), with the release bars

The two final DEFs of that build are bit for bit those of the working build
on which the figures of ``spares_layout.rst`` were read (sha256
``daabc2ff252b`` for the slice, ``e1a04ea28a0b`` for the top). ``make views``
and its bad-input test then ran on the same build at commit 2ead1aa, which
differs from fac4f0e in the views' scan trace (4f90dd8) and in documents: both
manifests PASS, the slice's with 17 checks and the top's with 20, and every
view check rejected its bad input. The trace fix was needed because the top's
``scan_in[47]`` reaches its slice through 17 buffers, one more than the trace
followed, the same limit that commit 0cf4d41 had lifted in the project's own
scan check.
``make spare-eco-trial`` ran on the working build at fac4f0e
(``spare_eco_trial.rst``).

The release runs' check lines are in ``reports/ipe_slice_release_2_0.txt`` and
``reports/ipe_top_release_2_0.txt``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, ...
   SIGNOFF PASS ipe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ipe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What stays open
---------------

- The global route leaves 98 edges of the slice and 4 of the top one track
  over their adjusted capacity, none over the real capacity, and detailed
  routing ends with no marker at both levels.
- The top's insertion delay is 477 ps at SS against the plan's 440 ps.
- About 269,100 placed instances without spares against the planned 290,000,
  with the engine count at 20, the top of its range.
- The top's setup slack at SS is +7.6 ps, on a path into a macro whose timing
  views are typical only.
- Some slice clusters stand near release 1.0's congestion markers (design
  review, row P4), and no rehearsal used a spare flop as a reset register
  (row P6).
