Release 1.1
===========

Release 1.1 is commit 0e7f11a: release 1.0 with the first functional ECO
(``top_eco1.rst``). A clean clone of that commit, with an empty home folder,
ran ``make signoff`` into a build folder of its own. It rebuilt both release
1.0 levels from the RTL, signed each off whole, ran the project's own checks
on them, then made the ECO on the rebuilt top and signed that off whole with
its own configuration, with the project's own checks on its netlist and
layout:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
   * - ``ipe_slice`` (slice 11)
     - SIGNOFF PASS, 28 checks passed
   * - ``ipe_top`` (top 60)
     - SIGNOFF PASS, 29 checks passed
   * - ``ipe_top_eco1`` (top 60 ECO 1)
     - SIGNOFF PASS, 30 checks passed, ``frozen`` and ``record`` among them

``make signoff`` ended with exit 0 after 73 minutes. The project's own checks
passed at both release 1.0 levels and on the ECO. Their main figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (slice 11, top 60)
     - Release 1.1 top (top 60 ECO 1)
   * - Equivalence of the final netlist with the RTL
     - both levels, exit 0
     - with the patched RTL, exit 0
   * - Cell list, synthesized and final netlists
     - no removed cell
     - no removed cell (29,820 and 42,895 instances)
   * - SLVT share
     - slice 4.99%, top 15.96%
     - top 16.19%
   * - Netlist instances and macros
     - 244,981, 50 macros
     - 245,219, 50 macros
   * - Four-state reset check, RTL and netlist
     - PASS
     - PASS, ``ID`` read as 0x1FE0_0002
   * - Scan shift of every chain
     - 12 slice chains, 56 top chains
     - 56 top chains, 12,801 bits compared
   * - Flat timing, SS func setup and FF hold (ps)
     - +15.2 / +9.1
     - +17.3 / +9.1
   * - Clock tree report
     - 12 sessions, PASS
     - 6 sessions of the top, PASS, ``core_clk`` skew 15.8 / 16.9 / 19.9 ps

The checks marked not applicable in that run were ``antenna`` (the kit has no
antenna rules), ``rebuilt`` and ``faults`` (none listed), ``frozen`` at the
two levels (no ECO there), ``levels`` at the slice, ``record`` nowhere, and
``lock``, because the clone stood where no locked copy was beside it. On the
same build, the release run of the ECO's configuration was made from a second
checkout of the same commit that has the locked copy beside it, so that its
``lock`` check ran:

::

   signoff run signoff/ipe_top_eco1.toml --release

It gave SIGNOFF PASS with 31 checks passed, ``lock`` among them, and none
open, in 28 minutes; its check lines are in ``reports/ipe_top_eco1_release.txt``.
The frozen figures were those of the make run: 244 cells added, 6 removed,
none resized or moved, 419 nets rerouted, each within its target.

The release run judged the bench of commit 0e7f11a, which is the one on main
at the release: the patched testbench with the refusal checks in the ``axi``
and ``bounds`` runs and the core reset sweep in the ``resets`` run.

On the same build, ``make views`` (from the second checkout) wrote the
hand-off views of the slice, of the release 1.0 top and of the release 1.1
top in 7.8 minutes, and all three manifests end with ``Result: PASS``: 17
checks on the slice, 20 on each top. The release 1.1 top's manifest names
commit 0e7f11a, its final netlist is proved equal to the patched RTL, and its
layout-netlist check finds that the netlist the ECO took on equals the
handed-off synthesized netlist with the scan connections of the routed
release 1.0 top.

Two earlier attempts, at commit b9d02af, did not finish. The first stopped in
the slice's DRC check when the disk filled up with an old build folder of an
earlier session, which was then removed. The second was stopped during the
top's sign-off once the testbench's reset sweep (commit 0e7f11a) was ready,
so that the release would judge it, and this run started from a new clean
clone of that commit.

What stays open is listed in the README, section Release.
