Runs
====

Each row is one run of the place-and-route flow on 4 threads. For a placed
run, slack is read at SS (0.63 V, 100 C) with ideal clocks, hold before any
hold repair, and overflow from a trial global route as gcell edges over their
adjusted capacity. For a routed run, slack is the sign-off command's on
extracted parasitics (setup at SS, hold the worse of SS and FF), overflow is
that of the flow's global route, and DRC counts the router's markers. The
records beside this file give the cause and fix of the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (edges)
     - DRC
     - Die (um)
   * - slice 1
     - 33,836
     - placed
     - -8.4
     - -10.6
     - -11.9
     - 38
     - not routed
     - 143.75 x 190.19
   * - slice 2
     - 33,899
     - placed
     - -34.1
     - -564.5
     - -7.9
     - 13
     - not routed
     - 143.96 x 190.19
   * - slice 3
     - 34,014
     - placed
     - -38.5
     - -249.9
     - -6.2
     - 26
     - not routed
     - 143.75 x 190.19
   * - slice 4
     - 40,718
     - placed
     - -19.6
     - -101.6
     - -7.7
     - 39
     - not routed
     - 152.28 x 189.92
   * - slice 5
     - 40,718
     - detailed route
     - not read
     - not read
     - not read
     - 33
     - 8
     - 152.28 x 189.92
   * - slice 6
     - 40,718
     - GDS and views
     - +17.4
     - 0
     - +11.9
     - 11
     - 0
     - 151.20 x 191.27
   * - slice 7
     - 40,718
     - GDS and views
     - +21.6
     - 0
     - +10.7
     - 24
     - 0
     - 151.20 x 191.27
   * - slice 8
     - 40,718 (previous netlist)
     - GDS and views
     - +27.4
     - 0
     - +11.2
     - not read
     - 0
     - 152.064 x 191.268
   * - slice 10
     - 40,357
     - GDS and views
     - +24.8
     - 0
     - +10.2
     - 21
     - 0
     - 152.064 x 191.268
   * - slice 11
     - 40,636
     - GDS and views, closing run
     - +17.7
     - 0
     - +9.0
     - 104
     - 0
     - 152.064 x 191.268
   * - top 1
     - 29,313
     - global placement, stopped
     - 
     - 
     - 
     - 
     - not routed
     - 299.97 x 478.44
   * - top 2
     - 29,174
     - placed
     - -3,459
     - -1,159,942
     - -659
     - 1,561
     - not routed
     - 299.97 x 478.44
   * - top 3
     - 29,174
     - global placement, stopped
     - 
     - 
     - 
     - 
     - not routed
     - 299.97 x 478.44
   * - top 4
     - 29,174
     - placed
     - -2,269
     - not read
     - not read
     - not run
     - not routed
     - 299.97 x 478.44
   * - top 5
     - 29,174
     - placed
     - -2,631
     - -1,975,918
     - -366
     - 283
     - not routed
     - 299.54 x 478.44
   * - top 6
     - 29,174
     - placed
     - -2,587
     - not read
     - not read
     - not run
     - not routed
     - 299.54 x 478.44
   * - top 7
     - 29,174
     - placed
     - -1,037
     - not read
     - not read
     - not run
     - not routed
     - 299.54 x 478.44
   * - top 8
     - 29,198
     - placed
     - -967
     - -843,020
     - -367
     - 224
     - not routed
     - 316.60 x 477.90
   * - top 10
     - 29,741
     - placed
     - -741
     - -280,789
     - -1
     - not read
     - not routed
     - 367.69 x 477.90
   * - top 11
     - 29,740
     - placed
     - -1,409
     - not read
     - not read
     - not run
     - not routed
     - 367.69 x 477.90
   * - top 12
     - 29,740
     - placed
     - -1,367
     - -295,327
     - +2
     - not read
     - not routed
     - 367.69 x 477.90
   * - top 13
     - 29,740
     - placed
     - -1,604
     - -384,321
     - +8
     - 5
     - not routed
     - 367.69 x 477.90
   * - top 14
     - 30,211
     - placed
     - -23,612
     - -296,329
     - +8
     - not read
     - not routed
     - 369.74 x 480.60
   * - top 16
     - 30,154
     - placed
     - -552
     - -162,870
     - +2
     - not read
     - not routed
     - 369.74 x 480.60
   * - top 17
     - 30,154
     - placed
     - -307
     - -5,312
     - +8
     - 69
     - not routed
     - 377.24 x 490.32
   * - top 18
     - 30,154
     - placed
     - -40
     - -674
     - +3
     - 15
     - not routed
     - 377.24 x 490.32
   * - top 19
     - 30,154
     - placed
     - -125
     - -12,050
     - +6
     - 29
     - not routed
     - 377.24 x 490.32
   * - top 20
     - 30,154
     - placed
     - -133
     - -21,221
     - +4
     - 25
     - not routed
     - 377.24 x 490.32
   * - top 22
     - 30,154
     - placed
     - -38
     - -301
     - +3
     - 13
     - not routed
     - 377.24 x 490.32
   * - top 23
     - 30,154
     - placed
     - -166
     - -16,203
     - -0.3
     - 22
     - not routed
     - 377.24 x 490.32
   * - top 25
     - 30,154
     - placed
     - -60
     - -1,570
     - +7
     - 12
     - not routed
     - 377.24 x 490.32
   * - top 27
     - 30,154
     - placed
     - +22.6
     - 0
     - -1.3
     - 15
     - not routed
     - 377.24 x 490.32
   * - top 28
     - 30,154
     - placed
     - +12.9
     - 0
     - +1.9
     - 36
     - not routed
     - 377.24 x 490.32
   * - top 29
     - 30,154
     - placed
     - -2.7
     - -4.6
     - +1.6
     - 15
     - not routed
     - 377.24 x 490.32
   * - top 30
     - 30,154
     - placed
     - -27.9
     - -48.2
     - +6.0
     - 111
     - not routed
     - 377.24 x 490.32
   * - top 31
     - 30,154
     - placed
     - +21.7
     - 0
     - +2.4
     - 14
     - not routed
     - 377.24 x 490.32
   * - top 32
     - 30,154
     - placed
     - +5.7
     - 0
     - +2.3
     - 20
     - not routed
     - 377.24 x 490.32
   * - top 33
     - 30,154
     - placed
     - -35.7
     - -2,335
     - +3.6
     - 18
     - not routed
     - 377.24 x 490.32
   * - top 34
     - 30,154
     - global route
     - -92.3
     - -14,665
     - +3.9
     - 33
     - not routed
     - 377.24 x 490.32
   * - top 35
     - 30,154
     - placed
     - not read
     - not read
     - not read
     - 11
     - not routed
     - 377.24 x 490.32
   * - top 36
     - 30,154
     - global route
     - +26.1
     - 0
     - +3.2
     - 22
     - not routed
     - 377.24 x 490.32
   * - top 38
     - 30,154
     - detailed route, stopped
     - +26.1
     - 0
     - +3.2
     - 27
     - no pin access
     - 377.24 x 490.32
   * - top 41
     - 30,154
     - detailed route
     - -125.8
     - -4,988
     - +3.8
     - 20
     - 1,209
     - 377.24 x 490.32
   * - top 42
     - 30,154
     - detailed route
     - +35.5
     - 0
     - +3.5
     - 33
     - 76
     - 377.24 x 490.32
   * - top 43
     - 30,154
     - GDS
     - -23.7
     - -34.4
     - -7.6
     - 30
     - 0
     - 377.24 x 490.32
   * - top 44
     - 30,154
     - GDS
     - -157.9
     - -4,909
     - +5.2
     - 12
     - 0
     - 377.24 x 490.32
   * - top 45
     - 30,154
     - GDS
     - -14.1
     - -188.2
     - +2.0
     - not kept
     - 0
     - 377.24 x 490.32
   * - top 46
     - 30,154
     - GDS
     - -7.3
     - -80.6
     - +2.3
     - not kept
     - 0
     - 377.24 x 490.32
   * - top 47
     - 30,154
     - GDS
     - -8.6
     - -95.1
     - +2.3
     - 14
     - 0
     - 377.24 x 490.32
   * - top 48
     - 30,154
     - GDS
     - -19.2
     - -122.7
     - -9.8
     - not kept
     - not kept
     - 377.24 x 490.32
   * - top 49
     - 30,154
     - GDS
     - -10.2
     - -160.5
     - -0.6
     - not kept
     - not kept
     - 377.24 x 490.32
   * - top 50
     - 30,154
     - GDS
     - -10.0
     - -230.8
     - +6.4
     - 20
     - 0
     - 377.24 x 490.32
   * - top 51
     - 30,154
     - GDS
     - -0.6
     - -1.6
     - -4.2
     - 17
     - 0
     - 377.24 x 490.32
   * - top 52
     - 30,149
     - GDS
     - -3.5
     - -6.5
     - -6.0
     - 9
     - 0
     - 377.24 x 490.32
   * - top 53
     - 30,149
     - GDS
     - -1.3
     - -2.2
     - +3.4
     - 27
     - 0
     - 377.19 x 490.32
   * - top 54
     - 30,149
     - GDS
     - +7.3
     - 0
     - +5.4
     - 25
     - 0
     - 377.19 x 490.32
   * - top 55
     - 30,149
     - GDS
     - not read
     - not read
     - not read
     - 20
     - 0
     - 378.43 x 491.94
   * - top 56
     - 30,149
     - GDS
     - -11.5
     - -76.3
     - -1.8
     - 16
     - 0
     - 380.11 x 494.10
   * - top 57
     - 30,149
     - GDS
     - -5.9
     - -43.0
     - -1.8
     - 11
     - 0
     - 380.11 x 494.10
   * - top 58
     - 30,149
     - GDS
     - +3.0
     - 0
     - +2.1
     - 13
     - 0
     - 380.11 x 494.10
   * - top 59
     - 30,149
     - GDS
     - +3.1
     - 0
     - +2.6
     - 16
     - 0
     - 380.11 x 494.10
   * - top 60
     - 30,143
     - GDS, closing run
     - +18.8
     - 0
     - +3.8
     - 2
     - 0
     - 380.11 x 494.10
   * - top 60 ECO 1
     - 29,814
     - GDS, functional ECO on top 60
     - +18.8
     - 0
     - +3.8
     - 12
     - 0
     - 380.11 x 494.10
   * - slice 12
     - 40,636
     - GDS, first spare clusters (39)
     - +21.3
     - 0
     - +11.6
     - 67
     - 0
     - 152.064 x 191.268
   * - slice 13
     - 40,636
     - GDS, 43 clusters of one mix
     - +27.6
     - 0
     - +10.7
     - 97
     - 0
     - 152.064 x 191.268
   * - slice 14
     - 40,636
     - GDS and views, release 2.0
     - +20.4
     - 0
     - +7.8
     - 98
     - 0
     - 152.064 x 191.268
   * - top 61
     - 29,814
     - GDS, 53 clusters before the plan review
     - +17.4
     - 0
     - +10.6
     - 4
     - 0
     - 380.11 x 494.10
   * - top 62
     - 29,814
     - GDS, release 2.0
     - +7.6
     - 0
     - +4.7
     - 4
     - 0
     - 380.11 x 494.10
   * - top 62 ECO 2
     - 29,868
     - GDS, release 2.1
     - +7.7
     - 0
     - +4.7
     - 0
     - 0
     - 380.11 x 494.10
   * - top 63
     - 29,874
     - GDS, first revision 3 base
     - -4.1
     - -33.9
     - +6.3
     - 2
     - 1
     - 380.11 x 494.10
   * - slice 16
     - 40,624
     - GDS, bank clock gates
     - +19.8
     - 0
     - +10.8
     - 56
     - 0
     - 152.442 x 191.268
   * - slice 17
     - 40,624
     - GDS and views, engine request region, release 3.0
     - +24.0
     - 0
     - +10.6
     - 32
     - 0
     - 152.442 x 191.268
   * - top 64
     - 29,874
     - routed, ECO stopped, fill port paths kept by their nets only
     - not signed off
     - not signed off
     - -18.4 (fill port stage at FF)
     - not kept
     - not kept
     - 380.11 x 494.10
   * - top 65
     - 29,874
     - GDS, fill port stage on its own tap and hold repair
     - +12.8
     - 0
     - +4.3
     - 15
     - 0
     - 380.11 x 494.10
   * - top 66
     - see note
     - register clock gates, release 3.0 base slices
     - +3.4
     - 0
     - +3.1
     - 3
     - 0
     - 380.11 x 494.10
   * - top 67
     - see note
     - GDS, slice 16, reorder bank gates
     - +0.3
     - 0
     - +1.3
     - not kept
     - 0
     - 380.11 x 494.10
   * - top 68
     - see note
     - GDS, clock gates in SLVT
     - +5.3
     - 0
     - -1.1
     - not kept
     - not kept
     - 380.11 x 494.10
   * - top 69
     - see note
     - GDS, tree skew bound 15 ps
     - +5.3
     - 0
     - -1.1
     - not kept
     - not kept
     - 380.11 x 494.10
   * - top 70
     - see note
     - GDS, gates at their registers' centre
     - not run
     - not run
     - not run
     - not kept
     - not kept
     - 380.11 x 494.10
   * - top 71
     - see note
     - GDS, slice 17, fill port tap
     - -45.6
     - not kept
     - -0.4
     - 1
     - 0
     - 380.11 x 494.10
   * - top 72
     - see note
     - GDS and views, reorder region
     - +10.0
     - 0
     - +4.4
     - 7
     - 0
     - 380.11 x 494.10
   * - top 73
     - see note
     - GDS and views, clock trim, release 3.0
     - +15.7
     - 0
     - +5.3
     - 7
     - 0
     - 380.11 x 494.10
   * - top 74
     - see note
     - GDS, reset mend and ``axi_clk`` window
     - +6.1
     - 0
     - +2.4
     - 10
     - not kept
     - 380.11 x 494.10
   * - top 75
     - see note
     - GDS and views, chains balanced at the ports, release 3.1
     - +0.6
     - 0
     - +1.7
     - 21
     - 0
     - 380.11 x 494.10

Slice utilization at the floorplan is 62.0% to 62.1% in every slice run. The
top's utilization, with the slices counted as macros, is 80% up to run 8 and
69% from run 10, where a west band widens the die, 68% from run 14 on the routed
slice's outline, and 66% from run 17, where the south band grows to 25.65 um. Runs
10 to 13 place on the slice's views from its placed stage and runs 14 to 23 on those
from its routed stage, with ideal clocks at the top, so their slack is an estimate.
Runs 15, 21, 24 and 26 are left out of the table: run 15 placed the netlist of run
14 again, run 21 repeated run 18 exactly, and runs 24 and 26 repeated run 22, whose
settings and database were the ones in place until run 31.
Runs 32 to 43 are placed with the clock tree, routing and finish of the top. For the
placed runs among them, slack and overflow are read as above. For runs 34 to 42, slack and
hold are still the placed ones and overflow is that of the flow's global route after its
repairs, and for run 43 slack is the flow's
own on its extracted parasitics (setup at SS, hold the worse of SS and FF), since the
sign-off command was not run on it. Run 37 (a grid variant that was dropped), run 39 and
run 40 (stopped at global route, with no access to the reorder banks' pins) are left out.
Runs 44 to 51 carry the new upper power grid and the timing ECO after routing, and their
slack is the sign-off command's (``--only slack``). Runs 45 to 50 differ only from the
clock tree on, and 47 was rebuilt in the default work folder with the same result. Slice 7
moves the slice's M5 straps off the macros' pin edges (``slice_macro_pins.rst``), and top
51 is built around it from the floorplan on with the flow of run 47. Top 52 takes the
RTL change of the spine stages and the ECO with its timer annotated (``top_eco.rst``),
and is the committed layout. Where a later run reused a work folder, its global route log was not kept.
Top 60 ECO 1 is the first functional ECO (release 1.1) on the routed top 60,
not a new layout. Its netlist count is that of the patched RTL's synthesis,
and its overflow that of the incremental global route of the changed nets
(``top_eco1.rst``).
Slices 12 to 14 and tops 61 and 62 carry the spare cells of release 2.0
(``spares_layout.rst``). Slice 12 and top 61 are read from the flow's own
report at routing, since the sign-off command did not run on them, and so is
slice 12's hold. Slice 13 and 14 and top 62 are the sign-off command's, top 62
after its timing ECO at a 20 ps margin.
Top 62 ECO 2 is the metal-only change of release 2.1 on the routed top 62,
not a new layout. Its netlist count is that of the patched RTL's synthesis,
which the layout does not take, and its overflow that of the incremental
global route of the 41 touched nets (``top_eco2.rst``).
Slice 15 and top 63 are laid out from the revision 3 RTL of release 3.0
(``top_revision3_base.rst``). Slice 15 equals slice 14 bit for bit, so it has
no row of its own. Top 63's slack is the sign-off command's (``--only
slack``), after its timing ECO.
Slice 16 gates each Bloom and fence bank's clock (``power_recovery.rst``),
and its figures are the sign-off command's from its whole run.
Tops 64 and 65 are laid out on the gated slices, with the fill port stage on
a clock tap of its own and its hold repaired apart from the rest of the top
(``top_fill_port.rst``). Top 64's hold is the router's timer on an extraction
of its routed database, since its timing ECO stopped and the sign-off command
did not run on it. Top 65's slack is the sign-off command's (``--only
slack``), after its timing ECO.

Tops 66 to 72 carry the top's register clock gates (``top_clock_gates.rst``
and ``top_gated_closure.rst``). Their netlists differ from top 63's only by the
gates, the copies of valid registers and, from top 67, the reorder banks'
gates, and the counts were not read for each. Top 66 is laid out on the
release 3.0 base slices, tops 67 to 70 on slice 16 and tops 71 and 72 on slice
17. Top 69 gave top 68's layout to the last figure. Where a run's overflow or
TNS reads "not kept", its work folder was reused before it was read. Slice 16
passed its whole sign-off but failed the project's spare check, with 8 of the
20 engines' request registers short of a spare flop of their own within 20 um.
Slice 17 holds those registers in a placement region at the centre of the
engine spare clusters, with five flops in each of those clusters, and its
figures are those of the release 3.0 record run.
Top 73 is top 72's layout with the clock trim after routing
(``top_gated_closure.rst``): the same placement, tree and routes, with 97 of
its 753 delay cells moved from SLVT to LVT or RVT before the timing ECO. Its
figures are those of the release 3.0 record run.
Top 74 takes the reset mend at the ports and the ``axi_clk`` window in the
constraints (``release_3_1.rst``), on slice 17. Its first timing ECO left the
fill port's bits 53 and 54 at -0.2 ps of hold at FF in shift. The ECO then
learned to slow a hold path's cells by one threshold step where no delay cell
fits, and run again on the same trimmed database. The row gives that second
ECO's slack (``--only timing``), and the detailed route's markers of the first
were not kept. Top 75 adds the chains balanced at the ports, on slice 17,
which the new stitch rebuilds bit for bit. With the ECO's step limited to
cells of 15 ps of setup slack, its fill port missed hold by 0.02 ps at FF in
shift; at 8 ps it passed. Its figures are those of the release 3.1 record run.

Records
-------

* ``synthesis.rst``: the first synthesis of both levels and the choice of
  engines per slice.
* ``slice_outline.rst``: the slice outline from the first netlists, and the
  engines' compare as the worst path.
* ``top_bands.rst``: chains and lockup latches, the band partition of the top,
  and the paths left for the RTL and the constraints.
* ``removed_cells_floorplan.rst``: removed cells that the floorplan step
  inserted, and the hook that bars them.
* ``top_west_band.rst``: the west band that brings the top to 1.3:1, the
  registered fill, run-bound and reset paths, and what still misses.
* ``slice_route.rst``: the slice's clock tree, routing and views, and the gaps
  between stacked macros that cleared the router's markers.
* ``top_mirrored_south.rst``: the south slices mirrored to face the south band,
  the stage regions beside the slice pins, the reset and clock mux cells that
  scan_mode cuts, and the top's placed slack from -1,604 to -38 ps.
* ``top_dispatch_regions.rst``: the south dispatch queues held beside the hash,
  the south pair stage between its slices and the reorder banks raised, which
  bring the top's placed slack from -38 to +22 ps.
* ``top_power_grid.rst``: the upper power grid rebuilt with M7 straps and M8 and M9
  at 60% cover, and the top's static drop from 8.6% to 1.8%.
* ``slice_macro_pins.rst``: the slice's supply vias beside the Bloom banks' pins, which
  broke M4 line-end spacing, and the M5 straps moved.
* ``top_eco.rst``: the AXI clock's delay behind its mux, the clock muxes kept from the
  tree builder, the timing ECO in both modes, and the fill port's remaining setup miss.
* ``clock_tree.rst``: the project's clock tree report, by level, mode and corner.
* ``flat_timing.rst``: the top timed flat through its slices' netlists.
* ``top_clock_tree_route.rst``: the band grid that walled off M7, the M5 straps moved
  off the band corners, tracks and banks aligned to the slices' pins, and the top's
  first clock tree, routing and GDS.
* ``slice_shared_reads.rst``: the slice with shared fence reads, the layouts that a
  stale database built from the previous netlist, and the slice clock trees tried.
* ``top_clock_trunk.rst``: the top's clock trunk from the west edge, balanced at both
  corners, and the fill port's slack closed.
* ``top_global_route.rst``: the global route's overflow at the band corners and the
  attempts on it.
* ``closing_run.rst``: the closing run of both levels from a clean clone, signed off
  at both levels, with excerpts of both sign-off reports.
* ``release_1_0.rst``: the release runs of release 1.0.
* ``top_eco1.rst``: the first functional ECO, which refuses a ``RUN`` count above
  256: the patch, the netlist edit, the frozen figures and the slack before and
  after.
* ``release_1_1.rst``: the release run of release 1.1, ``make signoff`` at all
  three configurations from a clean clone, with the release bars on the ECO.
* ``spares_layout.rst``: the spare cells of release 2.0 in both levels, the grid
  and mixes that the plan review changed, and the top's timing ECO margin.
* ``spare_eco_trial.rst``: a metal-only change on the spares of each routed
  level, held to its start by the frozen check.
* ``top_eco2.rst``: the metal-only change of release 2.1 (``older`` and
  ``ID`` revision 3): the gate-level patch and its plan, the estimated and
  measured paths, the frozen figures, the mask layers changed and the slack
  before and after.
* ``top_eco2_bench.rst``: the revision 3 testbench and model, their directed
  results and the runs of the change's function checks.
* ``release_2_0.rst``: release 2.0 against release 1.0, and its release runs.
* ``release_2_1.rst``: release 2.1 against release 2.0, and its release runs.
* ``top_revision3_base.rst``: the first layout of both levels from the revision
  3 RTL of release 3.0, the fill port stage bits that miss setup at the top and
  why the timing ECO's repair was taken back.
* ``top_fill_port.rst``: the fill port stage's setup miss at the top, traced to
  the derates and the flow's hold repair, and the stage's own clock tap and
  hold repair that close it.
* ``power_recovery.rst``: the power breakdown of the release 3.0 base by
  group, unit and macro, the plan of the clock gates with their estimates, and
  each fix's measured saving.
* ``top_clock_gates.rst``: the top's register clock gates, their enables, the
  timing estimates written before their RTL, and the checks on the gated RTL.
* ``top_gated_closure.rst``: tops 66 to 72, the reorder buffer's placement
  region that closed setup, and the three attempts at the top's skew.
* ``release_3_0.rst``: release 3.0 against release 2.0, and its record run.
* ``release_3_1.rst``: the reset entry at the ports, the chains balanced at
  the ports and the ``axi_clk`` window, tops 74 and 75, release 3.1 against
  release 3.0, and its record run.
* ``contention_latency.rst``: the worst result latency of the hot-bank runs in
  the model with seeds 1 to 20, converted to the ports with the measured 55
  cycles of a lone search.
