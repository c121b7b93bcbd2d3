Closing the gated top (tops 66 to 72)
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

None was kept. The item stays in ``tb/pending`` with top 72's figures: 37.4
ps at SS and 30.5 ps at FF. The sign-off command's own clock checks pass, and
setup, hold and flat timing meet with this skew.
