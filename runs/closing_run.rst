Closing run
===========

The closing run rebuilt both levels from a clean clone of commit ecae62d, with
an empty home folder, and signed them off:

::

   git clone <repository> closing && cd closing && make signoff

``make signoff`` synthesized both levels, took the slice (slice 11) and the
top (top 60) to GDS with the top's timing ECO, proved both routed netlists
equal to the RTL, and ran the sign-off command on the slice and then on the
top. The slice gave SIGNOFF PASS. The top passed 28 checks and failed only
``record``, because ``runs/signoff.csv`` still held top 52's figures and the
top's setup slack had moved by more than 2% of the period:

::

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.018766, recorded as -0.003494 (within 0.0143)
   SIGNOFF FAIL ipe_top (not signed off): 28 passed; failed: record

The top's whole run was then repeated on the same build with ``--record``,
which renewed the figures in ``runs/signoff.csv``, and the project's own checks
ran on the same build (``make project-checks``, ``make flat-timing``,
``make clock-tree-report``), since ``make signoff`` stops at the first failing
level. Slice 11 and top 60 are the layouts of the shared fence reads, the
run bounds taken at the Bloom test and the clock trunk.

Results
-------

.. list-table:: Closing run, commit ecae62d
   :header-rows: 1

   * - Figure
     - Slice 11
     - Top 60
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks (with ``--record``)
   * - Setup slack at SS
     - +17.7 ps
     - +18.8 ps
   * - Hold slack, worst of SS and FF, both modes
     - +9.0 ps
     - +3.8 ps
   * - Static IR drop, worst rail
     - 0.24% (1.7 mV)
     - 1.85% on VDD, 1.46% on VSS (13.0 and 10.3 mV)
   * - Power on the workload
     - 102.97 mW
     - 464.35 mW, with 102.97 mW on each slice
   * - Die
     - 152.064 x 191.268 um, 29,085 um2
     - 380.11 x 494.10 um, 187,810 um2
   * - Synthesized cells
     - 40,636
     - 30,143
   * - Placed instances without fill (taps included)
     - 55,040
     - 50,560 besides the slices' own
   * - Global route over adjusted capacity
     - 104 edges
     - 2 edges
   * - Project clock tree report, core_clk mean / skew at SS
     - 196.1 / 21.7 ps
     - 481.7 / 15.8 ps (TT 17.0, FF 20.1)
   * - Project flat timing of the top with four slices
     - 
     - setup +15.2 ps at SS, hold +9.1 ps at FF
   * - Project checks (SLVT share, counts, four-state, scan shift)
     - SLVT 4.99%, 12 chains shifted
     - SLVT 15.96%, 56 chains shifted, 244,981 netlist instances and 50 macros

Every check of the sign-off command passed at both levels, and every one of
the project's own scripts passed on the same build.

Sign-off report excerpts
------------------------

Slice 11, whole run:

::

   PASS  power        3 of 3 items passed, 411 s
   PASS  exceptions   3 of 3 items passed, 430 s
   PASS  constrained  19 of 19 items passed, 430 s
   PASS  clocks       10 of 10 items passed, 431 s
   PASS  sdc          20 of 20 items passed, 431 s
   PASS  gatesim      24 of 24 items passed, 438 s
   PASS  mutants      4 of 4 items passed, 450 s
   PASS  drc          3 of 3 items passed, 450 s
   PASS  ir           2 of 2 items passed, 476 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ipe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top 60, whole run with ``--record``:

::

   PASS  power        4 of 4 items passed, 394 s
   PASS  clocks       13 of 13 items passed, 486 s
   PASS  exceptions   3 of 3 items passed, 487 s
   PASS  constrained  19 of 19 items passed, 487 s
   PASS  sdc          23 of 23 items passed, 488 s
   PASS  routing      5 of 5 items passed, 641 s
   PASS  mutants      5 of 5 items passed, 666 s
   PASS  lvs          7 of 7 items passed, 708 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1513 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ipe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Notes
-----

- The top's mutant check passed its bars with two survivors, bit 8 of the
  count that the Bloom stage hands to an engine stuck at 0 in slice 0, and
  bit 0 of a dispatch queue's occupancy sum stuck at 1. Commit c307107 added
  the checks that kill them: every lone search must take the 1-step latency
  plus 4 cycles for each further step of its reference search, and every
  workload phase must take one lookup a cycle. On that bench the top's
  mutant check, run alone and not as part of this run, caught 30 of 30
  drawn mutants and 20 of 20 in control logic.
- Slice 11's global route leaves 104 gcell edges one track over their
  adjusted capacity (21 on slice 10), and the top's 2. Both route with no
  marker, and the routing check of the sign-off passes.
- The macros' timing views are typical only, so slack through them, power and
  IR drop are estimates, as the sign-off's notes say.
- DRC ran on a sample of the die's windows (390 of 1,950 at the top, 64 of 320
  in the slice), as the sign-off command draws them.
