Release 3.1
===========

Release 3.1 mends two faults at the block's ports, balances the scan chains
as a tester sees them, and holds every layout of the top to one stated window
between ``axi_clk`` and ``clk``. Its slice is release 3.0's slice 17, rebuilt
bit for bit, and its top is top 75. This record gives the causes, the fixes
and the runs that decided them.

Reset entry at the ports
------------------------

``lookup_ready`` came from ``ready_q`` in ``ipe_hash``, and ``fill_ready``
from ``in_ready_q`` of the fill port's stage. The band's synchronous reset
clears both registers at the 4th ``clk`` edge after ``rst_n`` falls, so both
readies were still 1 at that edge and the port accepted a lookup and a fill
word that the same edge then cleared. The AXI4-Lite readies had the same cause
at the 3rd ``axi_clk`` edge after ``axi_rst_n`` falls. Each ready, and the
accept it forms, is now gated with the reset that clears the registers behind
it, as the slice's input queue already did.

``s_axi_bvalid`` and ``s_axi_rvalid`` were cleared only by the synchronized
reset, so they stayed 1 for three ``axi_clk`` edges after ``axi_rst_n`` fell,
against the AMBA AXI protocol specification, section Reset. Both are now
gated with the ``axi_rst_n`` pin outside scan mode. The existing bound on the
reset pins, one ``clk`` period from the pin, leaves 74 ps for that path after
the 640 ps output budget, and top 75 meets it with 5.7 ps to spare at SS.

The testbench's ``resets`` run gained 24 core resets with every core port
busy and results held, ten AXI4-Lite resets with a response held or an address
offered as the pin falls, and monitors bound to the new edges in every run. On
the RTL before the mend, six of the twelve runs failed:

.. code-block:: text

   ERROR cycle 489: core in reset: lookup_ready_seen 1 fill_ready_seen 1 (edge 4 after fall of rst_n)
   ERROR cycle 8935: fill word to slice 2 level 2 block 54 taken at clk edge 4 after rst_n fell (reset 0), with the fill port's logic in reset, never written
   ERROR cycle 4056: AXI4-Lite in reset: bvalid 1 rvalid 0 (edge 1 after fall of axi_rst_n)
   ERROR cycle 9382: AXI4-Lite in reset: awready 1 wready 1 arready 0 (edge 3 after fall of axi_rst_n)

On the mended RTL every run passes, and the run measures the first edge that
samples each output at 0:

.. list-table:: First edge at 0 after the pin falls, ``resets`` run
   :header-rows: 1

   * - Output
     - Pin
     - Before the mend
     - After
   * - ``lookup_ready``, ``fill_ready``
     - ``rst_n``
     - 5th
     - 4th (127 of 127 falls)
   * - ``result_valid``
     - ``rst_n``
     - 5th
     - 5th
   * - AXI4-Lite readies
     - ``rst_n``
     - 4th
     - 4th
   * - AXI4-Lite readies
     - ``axi_rst_n``
     - 4th
     - 3rd
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - ``axi_rst_n``
     - 4th
     - 1st

The function groups of the sign-off command passed on the mended top (lock,
design, bench, coverage at 98.9% of lines and 97.9% of branches, mutants 30
of 30 and 20 of 20). The default draw of mutants put none on the changed
lines. Draws with seeds 2 to 7 put five there, and all five were caught. The
gating of the slave's address capture and of the fill port's valid input
feeds only registers that the same edge clears or that a valid bit masks, so
a mutant there would not be seen at the ports; none was drawn.

Scan chains at the ports
------------------------

The block's 56 chains are shifted together, but the top's 8 held 998 or 999
flops and the slices' 48 held 768 or 769, so every pattern took 999 shift
cycles. The stitch after global placement now leads a segment of 32 to 34 of
the top's core-clock flops into each slice chain, taken along the way from its
port to the slice's pin, and cuts the rest into the top's 8 chains. Port
registers, spare flops and synchronizer first stages stay off the segments.
The chains at the ports hold 801 or 802 flops, 44,890 in all. The floorplan
check traces each port's chain into the slice's own DEF, the scan shift
simulation shifts every chain through segment and slice, and the hand-off
scan description gives each chain's order at the ports. The top's final
equivalence ties the slices' scan inputs in both designs, and the sign-off
configuration holds them at 0, because the RTL wires those pins to the ports.

The ``axi_clk`` window
----------------------

The integration notes gave a window from the slack of top 59. The top's
constraints now put it on the paths between the two clocks as inter-clock
uncertainty: ``axi_clk`` may reach its pin up to 40 ps before or 20 ps after
``clk``. On release 3.0's layout the paths kept +5.8 ps of setup with it
(the sign-off's timing group on a rebuild of top 73), and every later layout
is repaired and signed off against it. In top 75 the AXI-to-core paths keep
+18.1 ps of setup at SS with the window.

Layouts
-------

Top 74 took the reset mend and the window on slice 17, before the chains
changed. The sign-off's timing group gave +6.1 ps of setup (the
``axi_rst_n`` path to ``s_axi_rvalid``) and -0.2 ps of hold at FF in shift,
on fill port bits 53 and 54. The timing ECO had left both 2.4 ps short of its
5 ps margin, because each path's setup slack at SS (28.7 ps) could not pay
for a whole delay cell at 30 ps. The ECO now slows such a path's cells by one
threshold step, from its end, where the cell's own setup slack pays for the
step. Run again on the same trimmed database, it gave +2.4 ps.

Top 75 adds the chains balanced at the ports. Its clock trim slowed 321 of
765 delay cells (top 73: 97 of 753) to bring the FF spread of 36.4 ps within
the window, which raised the mean insertion at SS to 590.7 ps. Its first ECO,
with the step allowed at 15 ps of setup slack, stopped short on 64 fill port
ends and left -0.02 ps of hold at FF in shift (``fill_data[34]``). At 8 ps
the ECO slowed 112 cells, and the sign-off's timing gave +0.6 ps of setup at
SS and +1.7 ps of hold, both on fill port bits. The fill port's stage takes
its data through two multiplexers from pins at the south edge, and between
its 390 ps input budget and its hold at the mean arrival it has about 15 ps
of window in this layout.

.. list-table:: Layouts (sign-off timing group; setup at SS, hold the worst of both modes)
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Worst hold end
     - Global route overflow
   * - top 73, rebuilt, window added to its constraints
     - +5.8 ps
     - +5.3 ps
     - fill port
     - 7
   * - top 74, first ECO
     - +6.1 ps
     - -0.2 ps
     - ``fill_data[53]``, shift, FF
     - 10
   * - top 74, ECO with the threshold step
     - +6.1 ps
     - +2.4 ps
     - fill port
     - 10
   * - top 75, step at 15 ps of setup slack
     - +2.2 ps
     - -0.02 ps
     - ``fill_data[34]``, shift, FF
     - 21
   * - top 75, step at 8 ps
     - +0.6 ps
     - +1.7 ps
     - ``fill_data[45]``, shift, FF
     - 21

Against release 3.0
-------------------

The slice is slice 17 in both releases, bit for bit, and its figures are
unchanged. Setup is read at SS and hold at FF unless a row says otherwise.

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Release 3.0 (top 73)
     - Release 3.1 (top 75)
   * - Setup, functional, SS
     - +15.7 ps
     - +0.6 ps
   * - Hold, functional, FF
     - +6.8 ps
     - +4.1 ps
   * - Hold, shift, FF
     - +5.3 ps
     - +1.7 ps
   * - Flat timing with four slices: setup at SS, hold
     - +18.0 ps, +12.6 ps
     - +5.9 ps, +5.7 ps (SS, shift)
   * - ``core_clk`` mean insertion and skew at SS (project report)
     - 554.5 ps, 18.3 ps
     - 590.7 ps, 21.9 ps
   * - Same at TT and FF
     - 413.9 and 338.7 ps; 14.2 and 22.9 ps
     - 437.4 and 353.2 ps; 12.5 and 24.7 ps
   * - AXI4-Lite registers against the core registers' mean, SS and FF
     - 13.9 ps before, 7.5 ps after
     - 36.9 ps before, 1.9 ps before
   * - Scan chains at the ports
     - 8 of 998 or 999 and 48 of 768 or 769
     - 56 of 801 or 802
   * - Static drop, ``VDD`` and ``VSS``
     - 1.15%, 1.14%
     - 1.07%, 0.93%
   * - Power of the block, whole workload run
     - 289.80 mW
     - 290.03 mW
   * - The top's own cells
     - 22.60 mW
     - 22.83 mW
   * - Global route, edges over adjusted capacity
     - 7
     - 21
   * - SLVT share
     - 16.06%
     - 14.72%
   * - Placed standard cells without fill, spares included
     - 63,755 and 795 spares
     - 66,919 and 795 spares

Placed instances without fill come to 292,726 with spares and 288,027 without
them, 0.993 of the planned 290,000. The final netlists hold 262,292 instances
without spares.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make signoff SIGNOFF_TOP_ARGS=--record``: both layouts from the RTL,
       equivalence, the copies' proof, the sign-off command at both levels,
       the project's checks, flat timing, the clock tree report, the
       floorplan check, the spare check and spare power
     - clean clone of 23c1cd2 beside the lock, empty home folder, about
       49 minutes
     - SIGNOFF PASS on the slice (29 checks, held to its record) and on the
       top (29 checks, its record written); every project check passed
   * - ``make views``
     - the same clone and build
     - passed: 17 checks for the slice and 20 for the top
   * - ``signoff run --release`` on the slice, then on the top
     - the same clone and build, after ``make signoff``, with the top's new
       record in ``runs/signoff.csv``
     - SIGNOFF PASS with the release bars on the slice (29 checks, 686 s) and
       on the top (30 checks, the record check among them, 1,550 s); nothing
       open
   * - ``.ci/run`` (the test command, ``make ci``)
     - clean clone of 365e2ef, empty home folder
     - passed in 1,311 s (21.9 minutes)

The sign-off runs' check lines are in ``reports/ipe_slice_release_3_1.txt``
and ``reports/ipe_top_release_3_1.txt``, and the project's clock tree report,
flat timing and clock trim of the same build in
``reports/clock_tree_release_3_1.txt``,
``reports/flat_timing_release_3_1.txt`` and
``reports/clock_trim_release_3_1.txt``:

.. code-block:: text

   SIGNOFF PASS ipe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ipe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ipe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
   ipe_top   func   SS     core_clk     7918    578.4    590.7    600.3    21.9    30.0    80.1    none  PASS
   ipe_top   func   FF     core_clk     7918    341.3    353.2    366.1    24.7    30.0    71.0    none  PASS
   SS     func        5.894        0    10.703        0    28 s  met
   SS     shift    3474.047        0     5.656        0     8 s  met
   pass: chains balanced at the ports, 801 to 802 flops

Not run or not checked: the model's ordering proofs (``make model``) and the
fence load runs, which no change touched; the slice's function groups on the
testbench change alone, which ran in the slice's whole sign-off; a measure of
how far the fill port's window moves between layouts.
