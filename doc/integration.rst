Integration notes
=================

``ipe_top`` is the hardened Bloom filter and fence-index probe engine of the
SSD controller. It is one rectangle on ASAP7 that holds four copies of the
hardened slice and the top's hash, dispatch, reorder and port logic. You
connect it to the host command block on its west edge, to the DMA engine and
the firmware's AXI4-Lite interconnect on its south edge, and to the chip's
supply bumps through its M9 straps. It runs from one 1.4 GHz core clock, a
700 MHz AXI4-Lite clock that the chip divides from it, and a scan shift clock
used in test only.

Unless a figure names another run, it comes from the layout of top 59 built
around slice 10. The derivations behind the outline, the clocks and the grid
are in the plan, and the ports and registers are specified in the interface
document. These notes give the rules you follow when you place and connect
the block.

Outline and layers
------------------

The block is 380.106 x 494.10 um (top 59), with its origin at the south-west
corner, so its height is 1.30 times its width. The four slices stand in a
2 x 2 group between a north band of about 70 um, a south band of 29.43 um and
a west band of 64.26 um, which hold the top's own cells. Each slice is
152.064 x 191.268 um (slice 11, as its DEF and LEF give it). It grew from
151.20 um of width when the fence crossbar began to serve every engine that waits on the same bank row
with one read (the plan, section Throughput, and the design review, row S9).
The derivation of the outline is in the plan, section Floorplan.

The north-east 70 x 70 um of the outline (x from 310.106 to 380.106 um and y
from 424.1 to 494.1 um) is kept out for the controller's eFuse bank. It holds
no cells, rows, taps or macros of the block, and M1 to M4 are blocked there.
The block's M5 to M9 power straps and some of its M5 to M7 signal wires pass
over it, so you place the eFuse bank and its wiring on M1 to M4 only. Any
abstract of the block that you route against must leave M1 to M4 open over
this corner (see Hand-off views).

.. list-table:: Layers over the outline
   :header-rows: 1

   * - Layer
     - Use in the block
   * - M1
     - cell rails and the cells' pins
   * - M2
     - cell rails and signals
   * - M3, M4
     - signals, and the west-edge pins on M4
   * - M5, M6
     - signals and power straps, and the south-edge pins on M5
   * - M7
     - signals, and a 0.544 um power strap under each M9 strap
   * - M8, M9
     - power only

Signals are routed on M2 to M7 at the top and on M2 to M6 inside the slices.
Outside the keep-out, no metal layer over the outline is free for chip
wiring, so you route around the block. The layers above M9 are yours for the
bumps.

Pins
----

The signal pins sit on the west and south edges. West pins are on M4,
0.084 um deep and 0.024 um wide, and south pins are on M5, 0.024 um wide and
0.084 um deep. The tables give the span of each port's pin centres along its
edge, in um from the south-west corner (y on the west edge and x on the south
edge), as placed in top 59. The bits of a bus are not placed in index order,
so you take the position of each bit from the layout's DEF.

.. list-table:: Lookup port, west edge, M4
   :header-rows: 1

   * - Port
     - Direction
     - Span (um)
   * - ``lookup_valid``
     - in
     - 426.156
   * - ``lookup_ready``
     - out
     - 444.492
   * - ``lookup_key[127:0]``
     - in
     - 427.788 to 444.396
   * - ``lookup_tag[15:0]``
     - in
     - 425.004 to 444.588

.. list-table:: Result port, west edge, M4
   :header-rows: 1

   * - Port
     - Direction
     - Span (um)
   * - ``result_valid``
     - out
     - 446.028
   * - ``result_ready``
     - in
     - 445.932
   * - ``result_data[63:0]``
     - out
     - 444.684 to 456.588

.. list-table:: Fill port, south edge, M5
   :header-rows: 1

   * - Port
     - Direction
     - Span (um)
   * - ``fill_valid``
     - in
     - 66.384
   * - ``fill_ready``
     - out
     - 66.288
   * - ``fill_addr[15:0]``
     - in
     - 61.392 to 77.616
   * - ``fill_data[63:0]``
     - in
     - 61.104 to 78.000

.. list-table:: AXI4-Lite slave, south edge, M5
   :header-rows: 1

   * - Port
     - Direction
     - Span (um)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 54.096, 54.672
   * - ``s_axi_awaddr[11:0]``
     - in
     - 49.488 to 51.984
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 54.192, 54.480
   * - ``s_axi_wdata[31:0]``
     - in
     - 1.008 to 80.496
   * - ``s_axi_wstrb[3:0]``
     - in
     - 39.408 to 52.944
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 55.920, 54.384
   * - ``s_axi_bresp[1:0]``
     - out
     - 55.344 to 73.392
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 54.768, 54.288
   * - ``s_axi_araddr[11:0]``
     - in
     - 49.968 to 51.600
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 53.424, 54.576
   * - ``s_axi_rdata[31:0]``
     - out
     - 34.128 to 74.736
   * - ``s_axi_rresp[1:0]``
     - out
     - 52.272 to 75.024

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Direction
     - Edge and layer
     - Span (um)
   * - ``clk``
     - in
     - west, M4
     - 223.884
   * - ``rst_n``
     - in
     - west, M4
     - 426.252
   * - ``scan_clk``
     - in
     - west, M4
     - 223.980
   * - ``scan_mode``
     - in
     - west, M4
     - 433.356
   * - ``scan_en``
     - in
     - west, M4
     - 426.348
   * - ``scan_in[55:0]``
     - in
     - west, M4
     - 426.444 to 468.396
   * - ``scan_out[55:0]``
     - out
     - west, M4
     - 433.452 to 455.244
   * - ``axi_clk``
     - in
     - south, M5
     - 11.760
   * - ``axi_rst_n``
     - in
     - south, M5
     - 52.560

The west pins lie beside the north band, between 425.0 and 468.4 um, except
``clk`` and ``scan_clk``. These two enter within 3 um of the clock trunk's
entry at y = 226.8 um, halfway between the two rows of slice pins. The south
pins lie between 1.0 and 80.5 um, west of the south-west slice's pins, and
the fill and AXI4-Lite pins share that stretch of the edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period
     - Mode
     - Source
   * - ``clk``
     - ``core_clk``
     - 0.714 ns (1.4 GHz)
     - functional
     - the chip's core clock
   * - ``axi_clk``
     - ``axi_clk``
     - 1.428 ns (700 MHz)
     - functional
     - the chip's divider of ``clk`` by 2
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns (100 MHz)
     - scan shift
     - the tester, asynchronous to ``clk``

The block has no divider. You divide ``clk`` by 2 outside it and
bring ``axi_clk`` to its pin in phase with ``clk``, so that each rising edge
of ``axi_clk`` coincides with a rising edge of ``clk`` at the block's pins.
The constraints declare ``axi_clk`` as generated from the ``clk`` pin with no
offset, and the paths between the two clocks are timed as synchronous. The
arrangement is described in the plan, section Clocks, resets and modes.

Inside the block, the core clock mux and a root buffer stand beside the
``clk`` pin, and a trunk of buffers runs up and down the west band and along
the north and south bands. It feeds a tap for each group of the top's
registers, each clock gate, each reorder bank and each slice. Delay cells
before the taps bring every group to the latest one at SS and FF, with a
slice counted at its clock pin's arrival plus the mean insertion of its
registers behind that pin (190.4 ps at SS, 150.1 ps at TT and 129.3 ps at FF
in the views of slice 10). Delay cells behind the AXI4-Lite clock mux bring
the AXI4-Lite registers to the mean arrival of the core registers. The trunk
is described in the plan, section Clock distribution.

The two pins may be skewed by at most 40 ps with ``axi_clk`` early and 20 ps
with ``axi_clk`` late, at every corner. The constraints hold every layout of
the top to that window. An ``axi_clk`` that arrives early costs the
core-to-AXI setup and the AXI-to-core hold, and one that arrives late costs
the other two, so the paths between the two clocks carry that part of the
window as clock uncertainty on top of the common one.

All three clocks were timed with 21 ps of setup and 10 ps of hold
uncertainty, and the jitter of your clocks must fit within them.
``scan_clk`` is used only in scan shift. In functional mode ``scan_mode`` = 0
deselects it at both clock muxes, and its path to the muxes is only held to
one core period.

The table gives the insertion delay from each clock pin to the top's
registers, taken midway between early and late arrival, with the clock pins
of the slices and the reorder banks left out. It comes from the project's
clock tree report on top 75, the top of release 3.1. These figures change with
each layout of the top, so they are kept in this table alone.

.. list-table:: Insertion delay in ps, clock tree report on top 75
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
   * - ``core_clk``
     - SS
     - 7,918
     - 578.4
     - 590.7
     - 600.3
   * - ``core_clk``
     - TT
     - 7,918
     - 431.6
     - 437.4
     - 444.1
   * - ``core_clk``
     - FF
     - 7,918
     - 341.3
     - 353.2
     - 366.1
   * - ``axi_clk``
     - SS
     - 69
     - 552.9
     - 553.8
     - 554.6
   * - ``axi_clk``
     - TT
     - 69
     - 421.4
     - 422.1
     - 423.0
   * - ``axi_clk``
     - FF
     - 69
     - 350.6
     - 351.3
     - 352.0
   * - ``scan_clk``
     - SS
     - 7,987
     - 571.1
     - 626.2
     - 636.2
   * - ``scan_clk``
     - TT
     - 7,987
     - 426.5
     - 461.5
     - 468.5
   * - ``scan_clk``
     - FF
     - 7,987
     - 348.8
     - 370.9
     - 384.0

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), as
in the kit's Liberty files.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave. Both are
active low and asynchronous at the pin. Each passes through a two-stage
synchronizer in the block and is bounded to one core period from its pin, with
no hold requirement, so you can drive them from an asynchronous source. Keep
``clk`` and ``axi_clk`` running while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - In ``clk`` cycles
     - In ``axi_clk`` cycles
   * - ``rst_n``
     - 11.424 ns
     - 16
     - 8
   * - ``axi_rst_n``
     - 11.424 ns
     - 16
     - 8

After ``rst_n`` rises, ``lookup_ready`` and ``fill_ready`` can be 1 from the
8th ``clk`` edge and the AXI4-Lite slave accepts from the 8th ``axi_clk``
edge, at the latest. After ``axi_rst_n`` rises, the slave accepts from the 6th
``axi_clk`` edge at the latest. What each reset clears and keeps, and the
timing of each ready signal, are given in the interface document, section
Resets.

Port budgets
------------

Each interface is timed against one clock with the budgets below, in both
directions. A budget is counted from the clock edge as it arrives at the
block's registers on average, not at the clock pin. The constraints refer each
delay to the register nearest the mean arrival at all three corners. Your
launching and capturing registers must therefore be clocked at the block's
mean insertion delay (the table in Clocks), or the difference counts against
the budget. The minimum delay of each input and output is 0 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Load on outputs (fF)
   * - Lookup port
     - ``core_clk``
     - 285
     - 285 (``lookup_ready``)
     - 5
   * - Result port
     - ``core_clk``
     - 355 (``result_ready``)
     - 355
     - 5
   * - Fill port
     - ``core_clk``
     - 390
     - 390 (``fill_ready``)
     - 10
   * - AXI4-Lite slave
     - ``axi_clk``
     - 640
     - 640
     - 10
   * - All data ports in scan shift
     - ``scan_clk``
     - 3,000
     - 3,000
     - 5, and 10 on ``fill_ready`` and ``s_axi_*``

The lookup budget assumes that the host command block stands beside the west
pins, and the fill budget allows for a DMA engine across the die. Each input
is assumed to be driven by a ``BUFx2_ASAP7_75t_R``, including the clock and
reset pins. In functional mode the scan inputs reach only the scan inputs
of flops, which ``scan_en`` = 0 deselects, and the scan outputs are not
sampled, so neither is timed there.

Power
-----

The block has one supply domain with the pins ``VDD`` and ``VSS``. Its supply
pins are the M9 straps, which run the whole height of the outline, and you
connect the bumps to them. The M8 straps under them belong to the block and
cross them every 6 um. The grid is derived in the plan, section Power. Its
script is unchanged from the earlier layouts, and its straps follow the
outline of top 59.

.. list-table:: Upper grid, top 59
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch for each rail
     - ``VSS`` centres
     - ``VDD`` centres
   * - M9
     - vertical
     - 1.8 um
     - 6.0 um
     - x = 3.0 to 375.0 um (63 straps)
     - x = 6.0 to 378.0 um (63 straps)
   * - M8
     - horizontal
     - 1.8 um
     - 6.0 um
     - y = 2.0 to 488.0 um (82 straps)
     - y = 5.0 to 491.0 um (82 straps)

The straps of the two rails alternate, 1.2 um apart, so they cover 60% of each
layer. The grid script sets them with offsets of 2.0 um (M8) and 3.0 um (M9).

The drop is judged with bumps of each rail on a 50 um pitch, each a 16 um pad
that joins the M9 straps of its rail under it, given to the analysis as
source points every 2 um along those straps. For top 59 the ``VDD`` bumps are
centred at x = 12.5 + 50i and y = 12.5 + 50j um (80 bumps, fed at 1,680
points), and the ``VSS`` bumps at x = 37.5 + 50i and y = 37.5 + 50j um (70
bumps, fed at 1,501 points). Your bump map must feed the M9 straps at least
this densely. If it is sparser or placed otherwise, the drop must be judged
again with your map. The ``VSS`` bumps have no column east of x = 337.5 um,
which is why an east slice carried the worst ``VSS`` drop in the last whole
run.

The drops of the slice and the top add, so the 3% static IR budget of each
rail is shared as 1.0% in the slice and 2.0% at the top. The analysis sources
are ideal, so the drop in your bumps, package and chip grid comes on top of
the block's own. The drops and the power of the closing run are given in
Sign-off status.

These drops are estimates. The macros have estimated power (3 mW for each
256x64, 5 mW for each 256x128 and 2.5 mW for each 128x64 two-port bank), and
at the top each slice's current enters one node at its centre, which gives an
upper bound of the top's share. The power was measured in functional mode
with the testbench's sustained workload, an estimate on the same macro
figures.

Scan and test
-------------

The block has two modes, set by two pins that you hold static in each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Effect
   * - Functional
     - 0
     - 0
     - ``clk`` and ``axi_clk`` clock the block, and the resets pass through
       their synchronizers
   * - Scan shift
     - 1
     - 1
     - ``scan_clk`` clocks all registers, the reset synchronizers are
       bypassed, and the clock gates stay open

In shift mode the reset pins drive the reset nets directly and are timed
against ``scan_clk``. No other combination of the two pins is constrained.

The block has 56 chains, all on ``scan_clk`` in shift, and a tester shifts
them together. ``scan_in[7:0]`` and ``scan_out[7:0]`` carry the top's own
chains. Bit 8 + 12s + k carries chain k of slice s (s from 0 to 3, k from 0
to 11): a segment of the top's core registers, placed along the way from the
pin to the slice, leads into the slice's chain. The segments are sized so
that every chain holds 801 or 802 flops at the ports, so a pattern loads in
802 shift cycles. Each scan flop drives the next from its inverted output, so
a chain of an odd number of flops inverts. The figures come from the chain
trace of the routed netlists of top 75 and slice 17, whose shift simulation
through all 56 chains compared 1,870 bits without a mismatch.
The hand-off views' scan description gives every chain's length, order and
inversion.

.. list-table:: Scan chains at the ports, top 75 and slice 17
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
   * - the top's chains 0 to 7
     - ``scan_in`` and ``scan_out`` bits 0 to 7
     - 801 or 802
   * - slice s, chain k
     - bit 8 + 12s + k
     - 32 to 34 of the top's flops, then the slice's chain of 768 or 769, so
       801 or 802

Chain 7 passes from the AXI4-Lite registers to the core registers through one
lockup latch. All 56 chains hold 44,890 flops, the spare flops among them.
Clock gates take their test enable from ``scan_en``.

Programming the engine
----------------------

The firmware loads Bloom filter blocks and fence keys through the fill port,
then sets the bounds of each run over AXI4-Lite. Each slice holds eight runs,
numbered 0 (newest) to 7 (oldest), and a key belongs to slice h1[1:0]. The
hash, the filter rule and the fence search are defined in the plan, section
Function, and you build your filters and fences by those rules.

Start-up
~~~~~~~~

Hold ``scan_mode`` and ``scan_en`` at 0, run both clocks, and hold both resets
low for their minimum times. Once the block's ready signals rise you can read
``ID`` and ``CONFIG`` to confirm the block. ``ID`` reads 0x1FE0_0001 on
release 1.0 (revision 1), 0x1FE0_0002 on releases 1.1 and 2.0 (revision 2),
which refuses an oversized run count (see Setting the run bounds), and
0x1FE0_0003 on releases 2.1, 3.0 and 3.1 (revision 3), which also carries ``older``
in result bit 29. Core reset sets each run's base and count to 0, so all runs
are disabled until you write them.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - read
     - 0x1FE0_0001 (revision 1), 0x1FE0_0002 (revision 2), 0x1FE0_0003
       (revision 3)
   * - 0x004
     - ``CONFIG``
     - read
     - engines per slice (20) in bits 7:0, slices (4) in bits 15:8, runs per
       slice (8) in bits 23:16
   * - 0x100 + 0x20 s + 4 r
     - ``RUN[s][r]``
     - read and write
     - fence base in bits 9:0, fence count (0 to 256) in bits 24:16

Loading filters and fences
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fill word is a valid/ready transfer on ``clk``. You hold ``fill_valid``,
``fill_addr`` and ``fill_data`` until ``fill_ready`` takes the word. The
address selects the slice, the kind of word and its place.

.. list-table:: Fill address
   :header-rows: 1

   * - Word
     - ``fill_addr``
     - ``fill_data``
   * - Bloom block b (0 to 255) of run r in slice s
     - s in bits 15:14, 0 in bits 13:11, r in bits 10:8, b in bits 7:0
     - bit p of the block in bit p
   * - Low half of fence f (0 to 1,023) in slice s
     - s in bits 15:14, 1 in bit 13, 0 in bits 12:11, f in bits 10:1, 0 in
       bit 0
     - key bits 63:0, held in the slice's staging register
   * - High half of fence f in slice s
     - as the low half, with 1 in bit 0
     - key bits 127:64, which write the whole key

For each run, write its 256 Bloom blocks and then its fences at indices
(base + i) mod 1,024 for i = 0 to count - 1, in ascending key order. Write the
low half of a fence before its high half, with no other low half to the same
slice between them. A word with bit 12 or 11 set is accepted and dropped.
The full map is in the interface document, section Fill port.

Setting the run bounds
~~~~~~~~~~~~~~~~~~~~~~

Write ``RUN[s][r]`` with the run's base and count, and wait for the write
response. The response is OKAY once the bounds have reached the slice, and
lookups accepted after it use the new bounds. Present ``AWVALID`` and
``WVALID`` together, because the slave raises ``AWREADY`` and ``WREADY``
together once both are valid, and it serves one transaction at a time. The
byte strobes are merged into the register's present value. A merged count
above 256 is stored as 256 by revision 1, and refused by revisions 2 and 3.
The write is then answered SLVERR and changes nothing, so the run keeps its
old bounds and you must treat the response as a fault in your run sizing. A
merged count of 256 or less is written in every revision. The byte strobes,
the responses and the error cases are in the interface document, section
AXI4-Lite slave.

A ``RUN`` write takes effect after every fill word accepted before its AW
handshake. You can therefore write a run's bounds as soon as the last fill
word of that run has been accepted at the fill port, and a lookup accepted
once ``s_axi_bvalid`` of the write is 1 sees both the new bounds and the new
words.

Retiring a run
~~~~~~~~~~~~~~

Write the run's count as 0. A run with count 0 drops out of the mask, and its
bank's old bits can no longer hide an older run. Lookups accepted before the
write response may still use the old bounds and read the run's bank and
fences, so you take their results before you overwrite that run's filters or
fences. Then load the new run and write its bounds as above.

Reading a result
~~~~~~~~~~~~~~~~

Results leave on the result port in the order in which their lookups were
accepted, one 64-bit word per transfer.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - tag
     - ``lookup_tag`` of the lookup
   * - 23:16
     - page
     - page in the selected run
   * - 26:24
     - run
     - selected run, the newest positive one
   * - 27
     - hit
     - 1 when ``mask`` is not zero
   * - 28
     - nopage
     - 1 when the key is below the first fence of the selected run
   * - 29
     - older
     - 1 in revision 3 when a bit of ``mask`` above ``run`` is set, 0 in
       revisions 1 and 2
   * - 39:32
     - mask
     - bit r set when run r has a non-zero count and its block tests
       positive
   * - 47:40
     - seq
     - sequence number given at acceptance
   * - 49:48
     - slice
     - slice that served the lookup

With ``hit`` = 0 no run of the slice can hold the key, and the result carries
run 0, page 0 and ``nopage`` 0. With ``hit`` = 1 and ``nopage`` = 0 the key
may be in page ``page`` of run ``run``. With ``hit`` = 1 and ``nopage`` = 1 the
key is below that run's first fence. Because a filter can test positive for a
key that it does not hold, you continue with the next set bit of ``mask``
above ``run`` whenever the named page does not hold the key, as well as when
``nopage`` is 1.

Ordering rules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - Fill word, then a lookup
     - A lookup accepted no earlier than 2 ``clk`` cycles before the fill
       transfer sees the new word. An earlier one sees the old or the new
       word.
   * - ``RUN`` write, then a lookup
     - A lookup accepted at or after the first ``clk`` edge at which
       ``s_axi_bvalid`` of the write is 1 uses the new bounds. An earlier one
       uses the old or the new bounds of all eight runs of its slice, taken
       in one cycle.
   * - AXI4-Lite read and write both offered at an ``axi_clk`` edge with no
       transaction in progress
     - The read is started first and returns the value before the write.
   * - ``result_ready`` held low
     - Results wait in the block, and ``lookup_ready`` stays 0 once 256
       lookups are outstanding.
   * - Core reset
     - Outstanding lookups are dropped and sequence numbers start at 0.
       Filters and fences survive, but the run bounds are cleared, so you
       write them again. A ``RUN`` write whose ``s_axi_bvalid`` is 1 at or
       before the 3rd ``axi_clk`` edge after ``rst_n`` falls reads back 0
       after the reset. Any other ``RUN`` write waits, is merged with the
       reset values and is answered after the reset.
   * - ``axi_rst_n`` with a write not yet answered
     - The write may or may not take effect, and no response is given, so
       you write it again.
   * - Transfers near a falling ``rst_n``
     - A lookup outstanding when ``rst_n`` falls, or accepted at the 1st to
       3rd ``clk`` edge after it, may return no result. A fill accepted before
       ``rst_n`` falls is written, and one accepted after it may or may not
       be written.

The complete list of concurrent cases is in the interface document, section
Concurrent requests, and the reorder rules behind the result order are in the
ordering models, section Design decisions.

Hand-off views
--------------

``make views`` writes the hand-off views of each level from its routed layout
into ``build/views/ipe_slice`` and ``build/views/ipe_top``, and checks them.
At release 2.1's commit (6d19daf) it also writes those of the release 2.1 top
into ``build/views/ipe_top_eco2``. From release 3.0 on, revision 3 is in the
RTL, and the two levels are the only ones.
Each folder holds a manifest (``manifest.txt``) that names the layout and the
commit that the views were written from. It lists every file with its size
and SHA-256, the result of each check, the insertion delay at the register
clock pins and the traced scan chains. Take the views only from a manifest
whose result is PASS and whose layout is the one named in these notes.

.. list-table:: Views of each level (LEVEL is ``ipe_slice``, ``ipe_top`` or ``ipe_top_eco2``)
   :header-rows: 1

   * - View
     - Files
   * - Routed database and layout
     - ``LEVEL.odb``, ``LEVEL.def``, and ``LEVEL.gds`` merged with the cells
   * - Abstract
     - ``LEVEL.lef``
   * - Timing models at SS, TT and FF
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
   * - Extracted parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``
   * - Netlists
     - ``LEVEL_synth.v`` (synthesized), ``LEVEL_final.v`` (routed, without
       taps, fillers and decaps), ``LEVEL_lvs.v`` (with supply connections)
   * - Constraints, resolved by mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
   * - Scan description
     - ``LEVEL_scan.txt``, the chains traced from the layout
   * - Restricted libraries and the cell-list check
     - ``lib/`` and ``scripts/``

The kit has one set of extraction rules, so the two SPEF files hold the same
wires, and the TT model is timed on the SS extraction. The fakeram and
fakeregfile macros are empty in the GDS, because the kit has no layout for
them.

The abstract of ``ipe_top`` blocks M1 to M9 over the whole outline, the
keep-out included. Before you place the eFuse bank, open M1 to M4 over the
keep-out in your copy of the abstract. The layout's DEF holds no shape of the
block on those layers there.

The Liberty models leave out every exception that is given with ``-to`` or
``-through``. The only such exception is in the functional constraints of the
top, which declare the paths to ``scan_out`` false because no receiver samples
them while ``scan_mode`` is 0, so the functional models of ``ipe_top`` carry
arcs to ``scan_out``. Those arcs are pessimistic, and you can disregard them
in functional timing. The outputs that are tied to constants carry no arcs in
the models. They are ``result_data`` bits 31:29 and 63:50, ``s_axi_bresp[0]``,
``s_axi_rresp[0]`` and ``s_axi_rdata`` bits 15:11 and 31:29. In release 2.1,
and in the RTL from release 3.0 on, ``result_data[29]`` carries ``older`` and
has arcs like the other result bits.

Release 2.1's top has the same files as ``ipe_top``, named ``ipe_top_eco2``,
and the cell inside is still ``ipe_top``. Its checks are those of ``ipe_top``
but for the start checks below. Its views are
written from the change's final layout in
``build/pnr/ipe_top/results/asap7/ipe_top/eco2``, and the equivalence check
proves its routed netlist against the patched RTL and package in
``build/eco/src/rtl``. The slice views are release 2.0's.
``ipe_top_eco2_synth.v`` is the patched RTL synthesized anew for the
equivalence check, and the layout holds none of its cells.

Because release 2.1 is a change of metal and vias only, its layout started
from the routed release 2.0 top and not from a synthesized netlist. Its
manifest therefore holds it to the views of ``ipe_top`` in place of the check
that a layout started from ``synth.v``:

.. list-table:: Start checks of release 2.1
   :header-rows: 1

   * - Check
     - Passes when
   * - ``layout-start``
     - ``ipe_top_eco2.def`` equals ``ipe_top.def`` in every section but the
       nets (outline, rows, tracks, vias, rules, components with their
       places, pins, blockages and supply nets), and every net whose
       connections the change keeps has the same wires
   * - ``netlist-cells``
     - ``ipe_top_eco2_final.v`` has the ports of ``ipe_top_final.v`` and
       exactly its instances, each with the same master, so that only
       connections differ

The start checks read the views of ``ipe_top``, which ``make views`` writes
first. Take the change's views only when both manifests pass.

Sign-off status
---------------

Both levels are signed off in the closing run (the run records, section
Closing run): a clean clone of commit ecae62d rebuilt slice 11 and top 60 to
GDS, and the sign-off command gave SIGNOFF PASS at both levels. Slice 11 and
top 60 come from the same floorplan and flow as slice 10 and top 59, on which
the layout figures of these notes were read; they differ in the slice's Bloom
stage, which now takes the run bounds when it tests the levels.

.. list-table:: Closing run
   :header-rows: 1

   * - Figure
     - Limit
     - Slice, slice 11
     - Top, top 60
   * - Verdict
     -
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS
     - 0
     - +17.7 ps
     - +18.8 ps
   * - Hold, worst of SS and FF, both modes
     - 0
     - +9.0 ps
     - +3.8 ps
   * - Static IR drop, worst rail
     - 1.0% slice, 2.0% top, 3.0% both
     - 0.24% (1.7 mV)
     - 1.85% on ``VDD`` (13.0 mV), 1.46% on ``VSS``
   * - Power, functional mode, sustained workload
     -
     - 102.97 mW
     - 464.35 mW for the block
   * - DRC and LVS
     -
     - passed
     - passed

Both levels were timed in functional and shift mode at SS, TT and FF, on
extracted parasitics with 5% on-chip variation. The figures are estimates
wherever a path meets a macro, because the fakeram and fakeregfile macros have
a typical timing view only, which carries a 10% derate in place of the slow
and fast corners. The top's check times the slices through their Liberty
views. Timed flat through the netlists of four copies of slice 11, top 60
gives +15.2 ps of setup at SS and +9.1 ps of hold at FF, in the project's
flat timing. The project's clock tree report finds the ``core_clk`` skew of
top 60 at 15.8, 17.0 and 20.1 ps at SS, TT and FF, within the 30 ps limit.
DRC ran with the flow's deck on a sample of the die's windows, because the
kit has no sign-off deck, and LVS traced metal and vias to the cells' pins,
because the kit has no LVS deck. Since the drops of the two levels add, the
block's worst static drop is at most 0.24% + 1.85% = 2.09% of the supply,
inside the 3% budget.

Release 1.1
-----------

Release 1.1 is the first functional change to the handed-off block, made as
an ECO on the routed release 1.0 top. Firmware sees two differences, both in
the AXI4-Lite slave: a ``RUN`` write whose merged count is above 256 is
answered SLVERR and changes nothing, where release 1.0 stored 256 and
answered OKAY, and ``ID`` reads 0x1FE0_0002. Your firmware can read ``ID`` at
start-up and keep one rule for each revision. Nothing else changes at the
ports, in the registers, in the timing budgets or in the slices.

The slice is the release 1.0 slice, with the same GDS, LEF and Liberty, at the
same four places. The top keeps its outline, pins and pin order, placement,
clock tree and the wires of M8 and M9, which the ECO's sign-off holds to
release 1.0's, and its supply straps, which the ECO's steps do not edit. The
ECO adds 244 cells
near the run-bound logic and along the enables of its copy registers,
removes 6, moves and resizes none and reroutes 419 nets
(``runs/top_eco1.rst``).

At release 1.1's commit (0e7f11a), ``make views`` writes its top's views into
``build/views/ipe_top_eco1`` beside release 1.0's, with the same files and
checks, named ``ipe_top_eco1`` in place of ``ipe_top``. The cell inside is
still ``ipe_top``. Take these views of the top for release 1.1:

.. list-table:: Views of the top in release 1.1
   :header-rows: 1

   * - View
     - Against release 1.0
   * - Routed database, DEF, GDS
     - new; the changed cells and wires only
   * - Netlists (synthesized, final, with supplies) and SPEF
     - new
   * - Timing models at SS, TT and FF
     - new, written from the ECO's layout
   * - Abstract (LEF)
     - the same as release 1.0's
   * - Constraints by mode and scan description
     - the same constraints and chains, written again from the ECO's layout
   * - Slice views, restricted libraries
     - unchanged

Release 1.1's top, the ECO on top 60, was signed off in the release run of
release 1.1 (the run records, section Release 1.1): a clean clone of commit
0e7f11a rebuilt slice 11 and top 60 as above, made the ECO on the rebuilt top
and gave SIGNOFF PASS with its own configuration, 30 checks passed. Its
setup (+18.8 ps at SS), hold (+3.8 ps at FF), drop (1.85% on ``VDD``) and
power (464.35 mW) equal top 60's, because the worst paths and the supply
current lie outside the change. Timed flat with four copies of slice 11, it
gives +17.3 ps of setup at SS and +9.1 ps of hold at FF, and its ``core_clk``
skew is 15.8, 16.9 and 19.9 ps at SS, TT and FF.

Release 2.0
-----------

Release 2.0 is a new base of both levels, laid out again from the revision 2
RTL, with spare cells for metal-only changes. Its function is release 1.1's: a
``RUN`` write whose merged count is above 256 is refused with SLVERR, and
``ID`` reads 0x1FE0_0002. Take every view of both levels anew, because every
cell has a new place. The outlines, pins and pin order, macro places, bands,
power grid and bumps are release 1.0's, so the slices stand at the same four
places and the top's abstract has the same pins on the same tracks.

Spare cells
~~~~~~~~~~~

Each level carries clusters of spare gates, scan flops and tie cells, all
placed and fixed, with every gate input on a tie cell of its cluster and every
gate output open (the plan, section Spare cells). The pictures
``doc/spares_slice.png`` and ``doc/spares_top.png`` show where they stand.

.. list-table:: Spares of release 2.0
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Of which scan flops
     - Reach
   * - Slice (each of four)
     - 43: 16 light in the Bloom channels, 20 full, 7 engine over the
       engines' control band
     - 962
     - 57
     - every standard cell within 14.7 um of a cluster centre (20 um asked)
   * - Top
     - 53 light, in the west, south and north bands
     - 795
     - 53
     - every standard cell within 26.0 um (30 um asked)

A spare is named ``spare_cNN_KIND_N`` (for example ``spare_c05_nand2_0``), its
flops ``spare_cNN_flop`` and ``spare_cNN_flop_N``, and its tie cells
``spare_cNN_tieN`` on the nets ``spare_cNN_tieN_net``. The spare flops are
``SDFHx1`` scan flops on the level's core clock, with D on the first tie net
and the scan enable on ``scan_en``. They sit in the scan chains like any
register, so the chains are longer than release 1.0's. A spare flop has no
reset and gives only QN, and the top's spare flops are on ``clk``'s tree only.

A metal-only change is made with ``make spare-eco-trial``'s stage
(``flow/scripts/spare_eco.tcl``) on the routed database. You write an edit
file of ``net``, ``connect`` and ``disconnect`` lines (the run records, section
Spare cell ECO trial), the stage reroutes only the nets it touches, and the
sign-off command's frozen check with ``base_layers`` kept shows that no cell
was added, removed, moved or resized, fill included, so the change needs new
masks for metal and vias only. The trial on both levels is recorded in the
run records, section Spare cell ECO trial. It ran no timing, so a real change
must be timed and signed off whole. Set a change's frozen targets from its own
size (cells touched and nets rerouted), knowing that the frozen figures leave
fill out.

What changes
~~~~~~~~~~~~

.. list-table:: Release 2.0 against release 1.0
   :header-rows: 1

   * - Item
     - Release 2.0
   * - Function and ``ID``
     - revision 2, ``ID`` 0x1FE0_0002, as release 1.1
   * - Outlines, pins, pin order, macro places, bands, power grid
     - unchanged
   * - Scan chains
     - the same 56 ports; slice chains of 767 or 768 flops, top chains of 997,
       with the spare flops in them; chain 7 of the top keeps its one lockup
       latch
   * - Placed instances without fill
     - 55,400 a slice and 52,161 at the top besides its slices, of which 962
       and 795 are spares
   * - Views
     - every view of both levels anew, from ``make views``

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Both levels were signed off in the release run of release 2.0 (the run
records, section Release 2.0), from a clean clone of commit fac4f0e.

.. list-table:: Release run of release 2.0
   :header-rows: 1

   * - Figure
     - Limit
     - Slice, slice 14
     - Top, top 62
   * - Verdict
     -
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS
     - 0
     - +20.4 ps
     - +7.6 ps
   * - Hold, worst of SS and FF, both modes
     - 0
     - +7.8 ps
     - +4.7 ps
   * - Static IR drop, worst rail
     - 1.0% slice, 2.0% top, 3.0% both
     - 0.43% (3.0 mV)
     - 1.86% on ``VDD`` (13.0 mV), 1.47% on ``VSS``
   * - Power, functional mode, sustained workload
     -
     - 103.26 mW
     - 466.62 mW for the block
   * - DRC and LVS
     -
     - passed
     - passed

Timed flat through the netlists of four copies of slice 14, top 62 gives
+8.4 ps of setup at SS and +9.5 ps of hold at FF. Its ``core_clk`` skew is
25.1, 19.1 and 22.4 ps at SS, TT and FF, and its mean insertion 477.2 ps at
SS. The block's worst static drop is at most 0.43% + 1.86% = 2.29% of the
supply. Where the sections above give a figure of release 1.0 (the closing
run, the scan chains, the insertion delay), release 2.0's is the one here.

Release 2.1
-----------

Release 2.1 is revision 3 of the design, made on the taped-out release 2.0 by
metal and vias alone. Result bit 29 carries ``older``, and ``ID`` reads
0x1FE0_0003 (the interface, sections Result word and Register map). Nothing
else changes at the ports or in the registers.

For firmware, ``older`` answers whether a run older than the selected one also
has a non-zero count and a positive Bloom block. With ``hit`` 1 and ``nopage``
1, ``older`` 0 means that no older run remains to be searched, so you can stop
without scanning ``mask``. ``older`` is 0 whenever ``hit`` is 0 and for run 7.
Read ``ID`` to learn whether bit 29 is ``older`` (revision 3) or reserved
(revisions 1 and 2).

What changes
~~~~~~~~~~~~

Only the top changes. The slices, their layout and every slice view are
release 2.0's, and so are the top's outline, pins, pin order, placement,
clock tree, power grid and bumps. Take the top's views from
``build/views/ipe_top_eco2`` and keep every slice view of release 2.0.

.. list-table:: Release 2.1 against release 2.0, top only
   :header-rows: 1

   * - Item
     - Release 2.1
   * - Cells
     - none added, removed, moved or resized; fill unchanged
   * - Spares used
     - 21 of clusters c38, c46 (``older``) and c01 (``ID`` bit 0): 20 gates
       and the scan flop ``spare_c38_flop``, which holds ``older``. The tie
       cell that drove ``result_data[29]`` now drives a net of its own with
       no load
   * - Nets
     - 20 new and 21 with changed connections, routed on M2 to M4 (the
       router's pin access also draws M1 and V1); no other net rerouted
   * - Mask layers that change
     - M1, V1, M2, V2, M3, V3 and M4; V4 and every layer above it are
       release 2.0's, and so are the base layers
   * - Scan chains
     - unchanged, ``spare_c38_flop`` stays in top chain 0
   * - ``result_data[29]``
     - driven from the spare flop through one inverter, in place of its tie
       cell, and timed in the top's models like the other result bits

``older`` is registered with the rest of the result word, so its latency and
its handshake are those of the other fields. The picture
``doc/eco2_change.png`` shows the change's cells and wires.

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

The change was signed off with its own configuration (``ipe_top_eco2``), whose
limits are the top's, in the release run of release 2.1 (the run records,
section Release 2.1): SIGNOFF PASS in 31 checks, with the release bars. Its
frozen check held it to the routed release 2.0 top with the base layers,
placement, clock tree, ports, pins and outline kept, and V4 and every layer
above it unchanged. The top's worst setup and hold are release 2.0's (+7.7 ps
at SS, +4.7 ps at FF), the new paths have at least +34.6 ps of setup at SS and
+27.5 ps of hold at FF, and power and drop are unchanged. Where the Release
2.0 section gives a figure of the top, it holds for release 2.1 too.

Release 3.0
-----------

Release 3.0 is a new base of both levels, laid out from the revision 3 RTL,
whose clocks follow the block's activity. Its ports, pins and pin order,
registers, results and timing budgets are release 2.1's, and ``ID`` still
reads 0x1FE0_0003, because neither function nor registers change. The
outlines, macro places, bands, power grid and bumps are release 2.0's. Take
every view of both levels anew from ``make views``, because every cell has a
new place and the clock trees are new.

Gated clocks
~~~~~~~~~~~~

Every memory's clock now passes a clock gate of its own beside its clock pin:
each Bloom and fence bank in the slice, enabled by the bank's read or write,
and each reorder bank's write and read clock at the top, enabled by that
port's own enable. The top's run bounds, dispatch slots and both request spine
stages have register clock gates too, 5,972 of the top's 7,987 flops in all.
Every gate's test enable is ``scan_en``, so in shift mode every gate is open
and the scan clock reaches every bank and register as before. The lookup and
fill port stages stay ungated at the registers' mean, so the port budgets are
unchanged for you (port skew at the top in the sign-off: 9.5 ps for the core
clock at FF, 20.7 ps for the scan clock at SS).

For clock planning, the slice's clock pin now drives a tree whose bank
branches switch only in enabled cycles, and the slice's views give its
insertion as before (``build/views``, 183 ps mean at SS). The top's mean
insertion is 554.5 ps at SS, 413.9 ps at TT and 338.7 ps at FF (release 2.0:
477.2, 363.8 and 303.5 ps), because its gated groups carry more delay cells at
their taps, and after routing a clock trim sets those cells' threshold
voltage so that the groups meet at SS and FF (skew of the top's registers
18.3, 14.2 and 22.9 ps). The clock entry pin, the clock muxes and the modes
are unchanged.

Power and IR
~~~~~~~~~~~~

.. list-table:: Power of release 3.0 (sign-off power check, TT, mode func)
   :header-rows: 1

   * - Figure
     - Slice (each of four)
     - Block
   * - Whole workload run, signed off
     - 64.49 mW (release 2.0: 103.26 mW)
     - 289.80 mW (release 2.0: 466.62 mW), of which the top's own cells
       22.60 mW
   * - While lookups stream at one a cycle, estimate
     - about 81 mW
     - about 380 mW

The whole-run figure is the signed-off one, over the bench's workload, in
which lookups stream in five phases and fills and drains take the rest of the
time. Because the clocks now follow activity, the power while lookups stream
is higher. The streaming figure is an upper estimate that scales the measured
power by the banks' and queues' duties while streaming (the power record,
section Whole run and streaming), not a measured figure. Plan the supply and
the IR budget of the streaming phases with it.

The static drop at the whole-run power is 0.26% (1.83 mV) in the slice and
1.15% (8.05 mV) on ``VDD`` and 1.14% on ``VSS`` at the top, 1.41% of the supply
together against the 3% budget. The drop scales with the current, so at the
streaming estimate it would be about 1.3 times these figures, still within
the budget. The macros keep the specification's estimates in both analyses.

Spares and scan
~~~~~~~~~~~~~~~

Each engine-mix spare cluster in the slice now holds five scan flops, so a
slice carries 976 spares (release 2.0: 962) and 71 spare flops. The top's
spares are release 2.0's. The slice has 12 chains of 768 or 769 flops and the
top 56 chains at its ports, none over 999 flops.

Sign-off of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

Both levels were signed off from a clean clone of commit 58fa334 with an
empty home folder (the run records, section Release 3.0): ``make signoff``
gave SIGNOFF PASS on slice 17 (29 checks) and on top 73 (30 checks, the power
goals among them), with setup at SS of +24.0 ps and +15.7 ps and hold of
+10.6 ps and +5.3 ps, and every project check passed on the same build. Timed
flat through four copies of slice 17, top 73 gives +18.0 ps of setup at SS
and +12.6 ps of hold at FF. The project's clock tree report finds the skew of
the top's own registers 18.3 ps at SS and 22.9 ps at FF, within its 30 ps.
The sign-off command's release bars then passed at both levels on the same
build, and nothing is left on the pending list.

Release 3.1
-----------

Release 3.1 is release 3.0 with three changes at the top. Its slice is
release 3.0's slice 17, and its top is a new layout, top 75. Take the top's
views anew from ``make views``. The slice's views are unchanged, and so are
the outline, pins, macro places, grid, bumps, registers and ``ID``
(0x1FE0_0003).

What changes
~~~~~~~~~~~~

- Reset entry. ``lookup_ready`` and ``fill_ready`` are 0 from the 4th ``clk``
  edge after ``rst_n`` falls, and the AXI4-Lite readies from the 3rd
  ``axi_clk`` edge after ``axi_rst_n`` falls, the edges at which the logic
  behind each port is cleared. Release 3.0 could accept a lookup, a fill word
  or an AXI4-Lite transfer at that edge and then lose it.
- Response valids in reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 at
  every ``axi_clk`` edge while ``axi_rst_n`` is low, as the AMBA AXI protocol
  specification, section Reset, asks. They are gated by the ``axi_rst_n`` pin
  outside scan mode, so the block now has a path from that input to those two
  outputs, at most 74 ps at SS. Release 3.0 held them for three edges.
- Scan chains. Each of the 56 chains holds 801 or 802 flops at the ports
  (release 3.0: up to 999), so a pattern loads in 802 shift cycles. Chains 8
  to 55 now begin with 32 to 34 of the top's flops before the slice's chain,
  so a chain's contents, order and inversion at the ports change (section
  Scan and test, and the views' scan description).
- Clock window. The constraints now time the paths between ``axi_clk`` and
  ``clk`` with the pins up to 40 ps apart with ``axi_clk`` early and 20 ps
  with it late (section Clocks). Top 75 meets it with +18.1 ps of setup left
  at SS and +48.6 ps of hold at FF on those paths.

Sign-off of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~

Both levels were signed off from a clean clone of commit 23c1cd2 with an
empty home folder (the run records, section Release 3.1): ``make signoff``
gave SIGNOFF PASS on slice 17 (29 checks) and on top 75 (29 checks, with its
record written), with setup at SS of +24.0 ps and +0.6 ps and hold of
+10.6 ps and +1.7 ps, and every project check passed on the same build.
The top's worst setup and hold are on fill port bits, so the fill port's
window is nearly used up in this layout. Timed flat through four copies of
slice 17, top 75 gives +5.9 ps of setup at SS and +5.7 ps of hold. The top's
registers are within 21.9 ps of each other at SS and 24.7 ps at FF, and the
block takes 290.03 mW over the workload run, 22.83 mW of it in the top's own
cells, with a static drop of 1.07% on ``VDD`` and 0.93% on ``VSS`` at the
top. The sign-off command's release bars then passed at both levels on the
same build, with the top held to its new record, and nothing is left on the
pending list.

Not delivered
-------------

- No silicon and no measured figure. The figures here come from the layout
  and its analysis.
- No real memories. The fakeram and fakeregfile macros are the kit's
  abstract macros with the project's models, with typical timing views
  only and estimated power, so all power, IR and macro-path figures are
  estimates.
- No timing of a capture cycle and no test patterns. Only the functional and
  scan shift modes are constrained.
- No antenna check, which the sign-off reports as not applicable.
