Spare cells in both levels
==========================

Release 2.0 lays both levels out again from the revision 2 RTL with spare
cells for metal-only changes (the plan, section Spare cells). The floorplan
script derives a grid of clusters over each level's logic regions, the first
global placement's hook places and fixes each cluster's scan flops before the
stitch, and the hook after global placement places and fixes the gates and tie
cells around them. All runs are on 4 threads from commit 4633211 onward, with
the outlines, pins, macro places, bands and power grid of release 1.0.

First clusters (slice 12, slice 13, top 61)
-------------------------------------------

Slice 12 took the first grid, 39 clusters of 20 cells planned for 80% of the
20 um reach. Release 1.0's global route had overflowed the slice by a track at
110 gcell edges, nearly all beside the west fence banks' pins and over the gap
between the stacked fence banks, at mid-height of the channels. The first grid
put a row of clusters at exactly that height in each channel, so slice 13 gives
the channels an even number of rows, which brings the slice to 43 clusters (860
spares). It was signed off whole: SIGNOFF PASS, 29 checks, setup +27.6 ps,
hold +10.7 ps. Top 61 took 53 clusters of 14 cells and routed with 4 gcell
edges over their adjusted capacity, against 2 in release 1.0.

Plan review (slice 14, top 62)
------------------------------

The review of the spare plan (design review, rows P1 to P13) found the
slice's engines short of spares. All 20 engines' control registers stand in
one band at the north end of the engine channel, where only 7 cluster centres
lay within 20 um, so a counter bit added to every engine would have found 7 of
the 20 flops it needs. Slice 14 gives the clusters over that band an engine mix
of 46 cells (3 flops), the Bloom channels a light mix of 15 cells and the rest
a full mix of 20, and makes every spare LVT. At the top, a centre that fell on
the second reorder bank moves east of it, the south row moves 5 um off the
clock trunk's line, and every cluster takes two inverters (15 cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Share of the level's cells
     - Worst cell to its nearest centre
   * - Slice 14
     - 43 (16 light, 20 full, 7 engine)
     - 962, 57 of them flops
     - 1.93%
     - 14.65 um of 20 um
   * - Top 62
     - 53 light
     - 795, 53 of them flops
     - 1.84%
     - 25.97 um of 30 um

The spare check matches each engine's ``state_request`` register of slice 14
to a spare flop of its own within 20 um, 20 of 20. Cluster centres stand at
most 0.15 um off plan in the slice and 0.08 um at the top.

Top timing ECO margin
---------------------

With the spares in, the top's timing ECO at its 15 ps setup margin ended at
+14.0 ps by the router's timer, and the sign-off command's slack check found
one endpoint 0.4 ps short at SS:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 193 s
           fail setup/func/SS: -0.000356 ns (at least 0),
           g_spine[2].u_response_second.out_data_q[37]$_DFFE_PP_/QN to
           u_rob.g_bank[0].u_ram.u_macro/wdata_in[3]; 1 of 17173 endpoints miss

The path runs from the south slices' response spine up the west band to
reorder bank 0 in the north band, through two hold buffers that the bank's
50 ps hold requirement calls for. The ECO started from setup -6.4 ps and hold
-95.0 ps (release 1.0: +24.3 ps and -40.7 ps), so its hold repair took more of
the setup slack. A margin of 30 ps overshot, and the repair ended at +3.7 ps.
At 20 ps it ends at +13.1 ps, and the slack check gives:

.. list-table::
   :header-rows: 1

   * - ECO setup margin
     - Router's timer, setup
     - Sign-off, setup at SS
     - Sign-off, hold at FF
   * - 15 ps
     - +14.0 ps
     - -0.4 ps
     - not read
   * - 30 ps
     - +3.7 ps
     - not run
     - not run
   * - 20 ps
     - +13.1 ps
     - +7.7 ps
     - +4.7 ps (shift), +7.3 ps (func)

The 20 ps margin is now the flow's default. The sign-off's electrical check
then found one pin over the slew limit: the repair had left a 401 um M7 net
from the north band down the channel between the slice columns to the south
band (a BUFx24 driving a BUFx5), where no repeater can stand, and its load saw
320.4 ps at SS against 320 ps. The wide M7 rule made it worse (341 ps), since
the wider wire added capacitance. Doubled M7 spacing, which the ECO now gives
every net that spans over 200 um, cuts the coupling and brings it to
303.8 ps, with setup at +7.6 ps and hold at +4.7 ps. The top's setup slack at SS is
thinner than release 1.0's +18.8 ps, and the worst path is still the one into
reorder bank 0, whose timing views are typical only.

What was not checked
--------------------

Slice 12 and top 61 were not signed off, and the 30 ps ECO was not timed by the
sign-off command. The clusters near release 1.0's congestion markers were not
moved (design review, row P4).
