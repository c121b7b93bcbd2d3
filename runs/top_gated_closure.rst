Closing the gated top (tops 66 to 73)
=====================================

Release 3.0's top carries 29 new register clock gates (``top_clock_gates.rst``)
and one gate on each clock of each reorder bank, over the gated slices. These
runs took it from the first gated layout to the one that ``make layouts``
builds, on 4 threads. Slack is the sign-off command's (``--only slack``) after
the timing ECO, and skew is the project's clock tree report on the top's own
registers (limit 30 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS (ps)
     - Hold (ps)
     - Skew SS / TT / FF (ps)
   * - top 66
     - register gates on the release 3.0 base slices
     - +3.4
     - +3.1
     - 32.0 / 34.2 / 37.4
   * - top 67
     - slice 16, reorder bank gates
     - +0.3
     - +1.3
     - 28.8 / not run / 39.8
   * - top 68
     - every clock gate taken in SLVT before the tree
     - +5.3
     - -1.1
     - 40.0 / 31.9 / 36.0
   * - top 69
     - tree builder's skew bound 15 ps in place of 25
     - as top 68
     - as top 68
     - 40.0 / 31.9 / 36.0
   * - top 70
     - register gates stood at the centre of their registers
     - not run
     - not run
     - 41.3 / not run / 41.5
   * - top 71
     - slice 17, the fill port stage's tap and hold repair (``top_fill_port.rst``)
     - -45.6
     - -0.4
     - 33.6 / not run / 38.2
   * - top 72
     - reorder buffer held between the west band and its banks
     - +10.0
     - +4.4
     - 37.4 / 27.3 / 30.5
   * - top 73
     - top 72 with the clock trim after routing
     - +15.7
     - +5.3
     - 18.3 / 14.2 / 22.9

Reorder buffer
--------------

Top 71 missed setup by 45.6 ps on paths from one south slice's response
spine, through the reorder buffer's grant, to another slice's skid register:

::

   max setup -0.045560 g_spine[3].u_response_second.skid_data_q[7]$_DFFE_PP_/D
                       from g_spine[2].u_response_second.out_data_q[37]$_DFFE_PP_/QN

The grant reads the valid and sequence bits of all four response spines and
returns their ready bits in the same cycle, so the path runs from the west
band up to the north band and back. With slice 17's views, global placement
put the reorder buffer's logic east of its banks (median x 147 um against 60
to 84 um in tops 65 and 66), and the placement repair ended at -626.5 ps.
Top 72 holds the reorder buffer's registers in a placement region at the
west end of the north band, between the west band and the reorder banks,
during global placement. The placement repair then ended at +18.2 ps, and the
routed top meets setup by 10.0 ps and hold by 4.4 ps. Flat timing with the
slices meets at every corner and mode (+13.0 ps at SS in mode func).

Skew
----

Every gated layout misses the clock tree report's 30 ps skew limit at SS, FF
or both. The trunk's delay cells bring each group of registers to the latest
group on the mean of both corners, and a group whose tree scales from SS to
FF unlike the others cannot meet it at both. The slices' trees scale by 1.60
to 1.63, the top's own groups by 1.67 to 1.75, and the gated groups most,
because each adds a gate and a tree of its own. Balanced on both corners, the
gated groups end late at SS and early at FF. Three changes were tried:

- every gate in SLVT, whose delay scales less (ICGx2 1.78 against 1.97 for
  RVT). The groups' ratios came closer (1.67 to 1.70), but the skew at SS
  rose to 40.0 ps.
- a skew bound of 15 ps for the tree builder, which gave the same layout as
  top 68 to the last figure, so the spread does not come from the trees'
  own balance.
- each register gate moved to the centre of its registers before the tree,
  since some gates stood at one end of their registers. The skew at SS rose
  to 41.3 ps.

None was kept, and top 72 went into ``tb/pending`` with 37.4 ps at SS and
30.5 ps at FF.

Clock trim (top 73)
-------------------

The three attempts above changed the tree before routing and were judged on
the routed top. Measured on top 72's routed wires, group by group (each tap's
registers, midway between early and late arrival as the report takes them),
the cause is not in the balance of the estimates alone:

- the groups' means spread by about 34 ps at SS and 28 ps at FF, while the
  registers within any one group spread by 12 ps at most, so the skew lies
  between the groups;
- between the tree step's placement estimates and the routed wires the groups
  moved by +5 to +23 ps at SS and +15 to +31 ps at FF, unlike from group to
  group, which no balance on estimates can foresee;
- on top of that, every top group scales from SS to FF more than the slices'
  trees, as above.

So the balance is finished on the routed layout, where it can be measured. A
delay cell in front of each tap is a BUFx4f, and the kit's SLVT, LVT and RVT
BUFx4f share one footprint and one pin shape: swapping a cell's threshold
voltage changes no wire and needs no new route. A swap from SLVT to RVT in
front of a tap added about 13 to 16 ps at SS and 5 to 6 ps at FF on top 72,
and one to LVT about 4 ps at SS and 1 ps at FF. Since a swap adds mostly
slow-corner delay, each group's rise at SS also moves it at FF by about 0.37 of
that, and the two corners are set together: the stage finds the narrowest
windows, one at SS and one at FF, that every group of the top's registers can
reach with the cells it has, and gives each group the middle of its range.
Groups early at FF and late at SS (the dispatch slots of queues 2 and 3, the
run bounds) rise furthest. The slices' taps aim at the mean of the top's
groups at SS, so that the paths across the slice pins keep their balance, and
the fill port stage's tap is one of the groups, at the registers' mean as
before.

``flow/scripts/clock_trim.tcl`` runs after routing and filling and before the
timing ECO (``make trim-top``), in three sessions of one corner each, as the
clock tree report reads them: FF to measure the groups, SS to choose the
windows and swap the cells round by round on the measured SS arrivals (four
rounds), and FF again to measure the result. Its report is
``build/pnr/ipe_top/clock_trim.rpt``. On top 72 it moved 97 of the 753 delay
cells (50 to LVT, 47 to RVT), and the spread of the top's registers fell from
37.4 to 18.3 ps at SS and from 30.4 to 22.7 ps at FF. The timing ECO then ran
on the trimmed layout as before, and the results of top 73:

.. list-table::
   :header-rows: 1

   * - Check
     - Top 72
     - Top 73
   * - Clock tree report, core_clk skew SS / TT / FF
     - 37.4 / 27.3 / 30.5 ps
     - 18.3 / 14.2 / 22.9 ps
   * - Mean insertion at SS
     - 540.9 ps
     - 554.5 ps
   * - Sign-off slack check, setup / hold
     - +10.0 / +4.4 ps
     - +15.7 / +5.3 ps
   * - Flat timing, setup at SS / hold at FF (mode func)
     - +13.0 / +12.6 ps
     - +18.0 / +12.6 ps

The mean insertion rises by 13.6 ps at SS, the cost of bringing the early
groups up to the later ones. A first version of the stage read both corners
in one session, taking each register's late arrival at SS and early arrival
at FF without the derates; on this timer the early and late arrivals at one
corner differ by about 4% beyond the derates, so its figures sat about 11 ps
over the report's at SS, unevenly between the slices' taps and the top's
groups. In flat timing the register that the fill inputs are referred to, in
a slice, then arrived 29 ps after the fill port stage's registers at SS, and
``fill_valid`` missed setup by 2.7 ps. Measuring midway between early and late, one corner a session,
as the report does, gave the figures above. The item has left
``tb/pending``.
