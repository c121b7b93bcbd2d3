Release 2.1
===========

Release 2.1 is revision 3 of the design: result bit 29 ``older`` and ``ID``
0x1FE0_0003, made on the routed release 2.0 top (top 62) by metal and vias
alone with its spare cells (``top_eco2.rst``). The slices are release 2.0's.
This record compares the change with release 2.0 and gives the release runs.

Against release 2.0
-------------------

Both sets of figures come from the clean clone of commit 6d19daf below, whose
release 2.0 DEFs are bit for bit those of release 2.0's release run (sha256
``daabc2ff252b`` for the slice, ``e1a04ea28a0b`` for the top) and whose
change DEF is bit for bit that of the working build (``c58fe665320c``).
Setup is read at SS and hold at FF unless a row says otherwise, on the
sign-off command's extraction with 5% on-chip variation.

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Release 2.0 (top 62)
     - Release 2.1 (top 62 ECO 2)
   * - Setup, functional, SS, TT and FF
     - +7.6, +107.7, +150.4 ps
     - +7.7, +107.7, +150.4 ps
   * - Hold, functional, SS, TT and FF
     - +32.5, +19.3, +7.3 ps
     - +32.5, +19.3, +7.3 ps
   * - Setup and hold, shift, SS and FF
     - +4,766.6 ps, +4.7 ps
     - +4,766.5 ps, +4.7 ps
   * - Flat timing with four slices: setup at SS, hold at FF
     - +8.4 ps, +9.5 ps
     - +8.5 ps, +9.5 ps
   * - ``core_clk`` mean insertion and skew at SS (project report)
     - 477.2 ps, 25.1 ps
     - 477.2 ps, 25.3 ps
   * - Port skew and clock skew (sign-off command)
     - 19.1 ps, 52.6 ps
     - 19.1 ps, 52.6 ps
   * - Static drop, ``VDD``
     - 1.86% (13.0 mV)
     - 1.86% (13.0 mV)
   * - Power of the block, sustained workload
     - 466.62 mW
     - 466.62 mW
   * - Placed standard cells (sign-off count)
     - 44,256
     - 44,256
   * - Wire length
     - 872,168 um
     - 872,876 um
   * - SLVT share
     - 18.20%
     - 18.20%
   * - Frozen figures (goals)
     - none
     - 0 cells added, removed, resized or moved (goal 0), 40 nets rerouted
       (goal at most 40)

The new paths (``top_eco2.rst``, section Timing) have at least +34.6 ps of
setup at SS and +27.5 ps of hold at FF, so the top's worst paths stay
release 2.0's. The wire length grows by 708 um, 114 um of it on the net to
``result_data[29]``. The slice is unchanged, and so are its figures in
``release_2_0.rst``.

Release runs
------------

Three runs make the release, all on 2026-12-26.

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``.ci/run`` (the test command, ``make ci``)
     - clean clone of 6d19daf beside the lock, empty home folder
     - passed in 1,690 s (28.2 minutes), with ``make signoff`` running beside
       it
   * - ``make signoff``
     - clean clone of 07fe6ab beside the lock, empty home folder,
       fast-forwarded to 6d19daf while the top's release 2.0 sign-off ran
     - passed in 5,057 s (84.3 minutes): SIGNOFF PASS on the slice (29
       checks), on the top (30) and on the change ``ipe_top_eco2`` (31); the
       project's own checks passed on all three, and on the change its
       equivalence, floorplan check and spare check with the edit file
   * - ``signoff run signoff/ipe_top_eco2.toml --release``
     - the same clone and build
     - SIGNOFF PASS (31 checks, lock included) with the release bars, in
       1,562 s

The ``make signoff`` clone started at 07fe6ab, whose ``make eco`` named the
proof's hint folder before the make variable that holds it was set, so that
step would have stopped, as it stopped the first CI clone at that commit.
Commit 6d19daf sets the variable first. The two commits from 07fe6ab to it
change only that and the wording of a run record. The clone was fast-forwarded to it before its ``make eco`` began,
and its release 2.0 stages and sign-offs, already under way, read no file that
the commit changed.

The release 2.0 DEFs of both clones and the change's DEF are bit for bit those
of the working build (sha256 above). ``make views`` and its bad-input test then
ran on the same build at 6d19daf: all three manifests PASS, the slice's with
17 checks, release 2.0's top with 20 and the change's top with 21, whose start
checks found every section of the DEF but the nets equal to release 2.0's,
44,329 nets with the same connections and wires, 21 with changed connections
and 20 new, and the same 44,262 instances with the same masters. Every view
check rejected its bad input, the change's three start cases among them.

The release runs' check lines are in ``reports/ipe_top_eco2_release_2_1.txt``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       17 of 17 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  gatesim      24 of 24 items passed, 383 s
   PASS  rtl          7 of 7 items passed, 481 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS ipe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` gave the same 31 checks on the same build, after
``SIGNOFF PASS ipe_slice: 29 passed`` and ``SIGNOFF PASS ipe_top: 30 passed``.

What stays open
---------------

The items open in release 2.0 stay open as its record lists them. The change
adds two:

- The DRC deck ran on 390 of the top's 1,950 windows, drawn by the seed, and
  it was not established whether the change's windows were among them. The
  router's rule check over every wire of the die passed.
- The top's spare flops are all on the core clock; 2.1 used the flop of
  cluster c38, and 52 stay unused.
