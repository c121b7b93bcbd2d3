Top, release 2.1: bench and model at revision 3
================================================

Revision 3 makes result bit 29 ``older`` (1 when a bit of ``mask`` above bit
``run`` is 1) and sets ``ID`` to 0x1FE0_0003 (the interface specification, sections Result
word and Register map). The bench and the model of the change are two patches
that ``make eco-src`` applies next to the RTL patch: eco/ipe_top_eco2_bench.patch
(tb/) and eco/ipe_top_eco2_model.patch (model/). They were written from the
interface document. The bench reaches nothing inside the design.

What the bench checks at revision 3
-----------------------------------

- Every result taken in every run is compared as a whole 64-bit word with the
  bench model. That model now forms ``older`` from its own ``mask`` and ``run``,
  so bit 29 is compared too. Each word is also checked on its own: bit 29 must
  equal "a bit of ``mask`` above ``run`` is 1", and bits 31:30 must be 0. Each
  run prints how many results it checked and how many had ``older`` 1: 14,000
  and 0 in ``workload``, 24,124 and 13,768 in ``compare`` (11,286 with
  ``+seed=2``), 2,497 and 853 in
  ``backpressure``, 1,144 and 247 in ``vectors``. The ``workload``, ``latency``,
  ``resets``, ``refill``, ``ordering``, ``bounds`` and ``axi`` runs make no
  result with a second positive run, so they check ``older`` only at 0.
- The existing result-hold check covers bit 29 as well. It compares the whole
  word while ``result_valid`` waits for ``result_ready``.
- ``ID`` must read 0x1FE0_0003 everywhere the bench reads it. In the ``axi``
  run it is read three times with AR offered after a ``clk`` edge where
  ``axi_clk`` rises and three times after one where it falls (``axi_read``
  takes the phase as ``axi_write_request`` does), plus once on ``scan_clk``. The
  run fails unless both phases were read and each offer was made at the
  ``axi_clk`` level of its phase.
- The ``vectors`` run reads revision 3 vectors from build/eco/src/tests/cases
  (below). The bench model still cross-checks every vector word.

Directed cases (``vectors`` run, after the vectors)
---------------------------------------------------

A sign-off bench may have no more than twelve runs, so these cases are added to
the ``vectors`` run rather than given a run of their own. Everything goes
through the ports. A ``RUN`` write gives run r of each slice 3 + r ascending
fences from fence 40 r. Fill words write those fences and, for each key, all
eight levels of its Bloom block. Each key has a block of its own in its slice,
so no other key's bits can make it positive. The cases below are made in every
slice:

- Run r from 0 to 6 is selected by a key positive in level r alone
  (``older`` 0) and by a key also positive in a level above r (``older`` 1).
  Run 7 is selected by a key positive in level 7 alone. Each of these keys
  comes in two forms: below the run's first fence (``nopage`` 1), or equal to
  a fence, above one, or above all of them (``nopage`` 0). Across the slices,
  the lowest set bit above r takes every value from r + 1 to 7. Slices 2 and 3
  also set bit 7.
- Three keys positive in no level give results with ``hit`` 0.
- For every level L and probe j, a key has three of its four probe bits in its
  level L block, with probe j cleared, and is positive in run L - 1 alone. It
  must give run L - 1 with ``older`` 0, or a miss when L is 0.
- Then run 2s + 1 of slice s is retired with a count of 0, and its Bloom
  blocks stay positive. Keys check that the retired run is neither selected
  nor counted as older, that a retired run below the selected one is skipped,
  and that an enabled run beyond a retired one still sets ``older``.

Each key is first looked up alone. Its hit, run, older and nopage are checked
against the case it was planned for, and the bench model must agree with that
plan. Then all 292 keys are streamed with ``result_ready`` at 40%. The result
check counts each result that matched, by slice, run, ``older`` and
``nopage``. The run fails unless all 120 cases (4 slices x 30) and a miss in
every slice were taken at the result port. The log line is "older cases, 120
of 120 ... reached, 292 keys".

Model and vectors
-----------------

The patched model adds revision 3 (``ID_VALUES[3]``, ``older_runs``, and
bit 29 in ``pack_result`` and ``unpack_result``) and makes it the default.
Revisions 1 and 2 keep bit 29 at 0. The new tests compare ``older_runs`` with
its definition for every mask and run, and cover each run's cases in revisions
1 to 3 (the words must differ in bit 29 alone), retired runs, misses, a random
comparison of revision 2 with revision 3, and the ``ID`` and ``RUN`` rules of
revision 3. 104 tests pass.

A new rule in eco/eco.mk, ``$(ECO_CASES)/made.txt``, is part of ``make
eco-src``. It runs the patched model's tests and then scripts/gen_cases.py
from a copy in build/eco/src/scripts, so that the script imports the patched
model. It writes build/eco/src/tests/cases and checks the result: four of the
five files must equal tests/cases, and each of the 560 expected results may
differ from revision 2's only in bit 29, which must be set exactly where a bit
of ``mask`` above ``run`` is set (131 results). eco/design.json names that
folder as the bench's data. Nothing generated is committed.

Runs
----

All runs are from the project's root after ``make eco-src``, in
build/signoff_runs/. Times are those that sign-off reports.

.. list-table::
   :header-rows: 1

   * - Command
     - Folder
     - Result
   * - ``signoff run signoff/ipe_top_eco2.toml --only lock,design,bench,mutants``
     - bench_eco2_final
     - PASS lock, design, bench (12 of 12 runs; 109 s; 12.6 s of simulation)
       and mutants (345 s). Mutants: 100% (30 of 30, 1 proved equivalent and
       replaced), control 100% (20 of 20). Figures 1000 lookups/kcycle,
       55 cycles latency, 4 cycles a step.
   * - ``signoff run signoff/ipe_top_eco2.toml --only lock,design,coverage``
     - bench_eco2_final_coverage
     - PASS. 100% of lines, 99.14% of branches. The two branches not reached
       are those that release 2.0 leaves (ipe_axi_slave.sv:128,
       ipe_run_bounds.sv:97).
   * - ``signoff run signoff/ipe_top.toml --only lock,design,bench,mutants``
       (release 2.0, unpatched rtl/ and tb/)
     - bench_top_rel20_final
     - PASS. Bench 12 of 12 (10.9 s of simulation), mutants 100% and 100%.
   * - the same as the first two rows with ``--seed 2`` and ``--seed 3``
       (``--only lock,design,mutants``)
     - bench_eco2_final_seed2, bench_eco2_final_seed3
     - PASS. 96.7% / 95% and 90% / 95%. The survivors are listed below.
   * - release 2.0 with ``--seed 2`` and ``--seed 3``, for comparison
     - bench_top_rel20_seed2, bench_top_rel20_seed3
     - PASS. 93.3% / 95% and 86.7% / 95%.

Earlier runs of the same configuration, before the last bench edits, are in
bench_eco2_r3, bench_eco2_r3_coverage, bench_eco2_r3_seed2 and
bench_eco2_r3_seed3. Draw 3 left the Bloom mutant
``ipe_bloom.sv:149 probe_set[0] stuck at 1`` (level 4 of slice 0) alive in
both 2.0 and 2.1. The three-of-four-probe keys above were added to kill it,
and the ``vectors`` run now catches it: a false positive in level 4 showed as
``older`` 1 and mask bit 4.

The new check fails on a bad input
----------------------------------

The patched bench was run against the unpatched rtl/, where bit 29 stays at 0
and ``ID`` reads 0x1FE0_0002. The configuration was a copy of
signoff/ipe_top_eco2.toml in /tmp, named ipe_top_eco2_bad_rtl, whose design
file lists ``rtl/*.sv`` with the bench files and data of build/eco/src:
``signoff run /tmp/eco2/bad/ipe_top_eco2_bad_rtl.toml --only design,bench``
(folder bench_eco2_final_bad_rtl). Bench FAIL, 5 of 12 runs:

- ``axi``: "ID read in axi_clk phase 0 gave 1fe00002 response 00, expected
  1fe00003".
- ``backpressure``, ``vectors``, ``compare`` and ``compare +seed=2``: the first
  result with a second positive run, for example "got {... older 0 mask
  00100001 ...}, expected {... older 1 ...}".

A local Verilator build of the same sources (sign-off's flags) was run with
``+verilator+error+limit+100000 +test=vectors``, from a scratch root that
holds the same build/eco/src/tests/cases, so that the run went on after the
first error. It reported 614 errors: 247 whole-word mismatches,
each followed by the check of bit 29 against the mask and run, 64 planned
cases that came out wrong, and 56 of the 120 cases never taken (every
``older`` 1 case). The other seven runs pass on that RTL because they make no
result with ``older`` 1.

Survivors of other draws
------------------------

The configured draw leaves no survivor. Draws 2 and 3 leave six, all in
release 2.0 logic that the change does not touch. At the same seeds, release
2.0's bench leaves the same six and two more that the patched bench catches
in its ``vectors`` run: the Bloom mutant above, and ``ipe_slice_cfg.sv:22``,
bit 4 of run 4's base stuck at 0 in slice 3 (draw 2). The six are:

- ``ipe_spine_stage.sv:31``, the reset of ``skid_valid_q`` lost (draw 2), and
  ``ipe_engine.sv:110``, the reset of ``state_mid`` lost (draw 3). In reset,
  the other branch computes 0 from registers that the same reset clears
  (``out_valid_q``, which makes ``out_free`` 1; ``load`` and
  ``state_compare``). The register is therefore cleared one cycle into a reset
  that lasts at least 16. No port shows the difference.
- ``ipe_run_bounds.sv:127``, ``cfg_data_q`` loaded in every state (draw 2).
  The write's address, data and strobes are held for the whole transaction,
  and merging the same bytes into the bounds just written gives the same
  value. So ``cfg_data_q``, and the refusal that it holds, keeps its value
  through ISSUE and DONE, and no port sees a change.
- ``ipe_spine_stage.sv:25``, ``out_free`` without ``~out_valid_q`` in a fill
  router stage (draw 3). The stage then moves only when the slice is ready,
  which costs cycles but loses no word. The fill port promises no throughput
  (``fill_ready`` may fall in any cycle), so no test based on the
  specification can fail on it.
- ``ipe_slice_cfg.sv:19``, ``cfg_ready`` high in slice 3's reset (draw 3). The
  top registers ``cfg_ready`` in ``slice_ready_q``, which the same slice reset
  clears, so the slave's readiness does not change.
- ``ipe_clock_mux.sv:22``, ``scan_clk`` inverted into the core clock mux
  (draw 3). This acts only with ``scan_mode`` 1. The only scan-mode function
  the bench checks is the AXI4-Lite read on ``scan_clk``, which goes through
  the AXI clock mux. Scan shift is judged by the scan chain checks on the
  netlists.

Not run
-------

- Gatesim of the bench on the change's synthesized and final netlists: those
  are built by the layout work (build/eco/synth, the eco2 layout). The bench
  reads build/eco/src/tests/cases, so ``make eco-src`` must come first there
  too. The bench uses no construct beyond those of the release 2.0 bench, and
  Verilator built it without a new warning.
- Every other sign-off check of signoff/ipe_top_eco2.toml, which the layout
  work runs.
- tb/xprop_tb.sv is not patched: it compares ``ID`` with the package's
  ``ID_VALUE``, which follows the patched RTL.
