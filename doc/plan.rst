Plan
====

igualada-ipe is the Bloom filter and fence-index probe engine of a key-value
SSD controller. For each key it is given, it tells the controller's firmware
which LSM run, and which page of that run, may hold the key. It is built on
ASAP7 with the product's restricted cell list, at 1.4 GHz, as four identical
hardened slices behind a top that hashes, dispatches and reorders. The ports
and registers are given in the interface document; this page gives the
function, the pipeline, the memories, the clocks and the floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
   * - Slice
     - ``ipe_slice``
     - ``u_slice0`` to ``u_slice3``
     - about 54,400 placed instances and 12 macros
   * - Top
     - ``ipe_top``
     - one
     - about 51,400 placed instances besides its slices, and 2 macros

The slice is hardened once and placed four times. The top instantiates it
without a parameter override, so the sizing parameter is the package constant
``ipe_pkg::ENGINES``, the number of fence-search engines in each slice. Every
value from 8 to 20 builds and works, and it is set to 20, the value that comes
nearest the planned 290,000 placed instances of the whole block (see
Floorplan).

The sizes count placed instances without fill and spares, taps included, as
``make count-instances`` (``scripts/count_instances.py``) reads them from the
final DEFs of the release run of release 2.0 (slice 14 and top 62, the run
records, section Release 2.0). That run places 54,438 instances in each slice
and 51,366 at the top, 269,118 in all, which is about 0.93 of the planned
290,000. The 290,000 stays the specification's figure.

The specification estimated about 65,000 instances a slice and 32,000 at the
top, with an engine and its share of the crossbar at about 3,000 instances.
Synthesis gives an engine about 1,660 cells, so the slice holds 40,636
synthesized cells at 20 engines, and its layout adds 5,553 hold buffers (most
of them on scan inputs, because hold is repaired in shift mode too), 4,458
taps, 4,252 repair buffers and restructured cells, and 622 clock buffers. The
top synthesizes to 29,814 cells, near its estimate, but its layout adds far
more than the slice's does. It places 7,903 taps on the rows of the bands
around the slices, 10,268 repair buffers and repeaters on the wires between
the bands, which are repeated every 100 um, 3,479 hold buffers and 546 cells
of the clock trunk, its taps and its delay cells.

The block is not padded to reach 290,000. With the function as it is, the
engine count already stands at the top of its range, and each engine adds
about 2,200 placed instances to a slice, so the planned total would take about
23 engines. Logic added only for its size would serve no function and would
cost area, power and timing, so none is added.

Function
--------

Hash
~~~~

The hash unit forms two CRC values over the 16 bytes of the key, byte 0
(``lookup_key[7:0]``) first. Both use the reflected form, initial value
0xFFFF_FFFF and a final XOR with 0xFFFF_FFFF.

.. list-table::
   :header-rows: 1

   * - Value
     - CRC
     - Reflected polynomial
     - Check value over the ASCII string ``123456789``
   * - h1
     - CRC-32C
     - 0x82F6_3B78
     - 0xE306_9283
   * - h2
     - CRC-32
     - 0xEDB8_8320
     - 0xCBF4_3926

.. list-table:: Use of the hash bits
   :header-rows: 1

   * - Bits
     - Use
   * - h1[1:0]
     - slice (shard)
   * - h1[9:2]
     - Bloom block index b, the same in every level
   * - h2[6j+5:6j], j = 0 to 3
     - probe position p_j inside the 64-bit block

A run's Bloom block b tests positive when the four bits p_0 to p_3 of the block
are all 1 (two probes may name the same bit). Firmware builds its filters
with the same rule.

Level selection
~~~~~~~~~~~~~~~

Each slice holds eight runs, numbered 0 (newest) to 7 (oldest). Run r has its
own Bloom bank, its fence base and its fence count. The positive mask has bit
r set when run r's block tests positive and its count is not zero, so that a
retired or unused run, whose bank still holds old bits, never hides an older
run. ``hit`` is 1 when the mask is not zero, and the selected run is the
lowest set bit of the mask. A lookup with ``hit`` = 0 is not searched and
returns run 0, page 0 and ``nopage`` 0.

Fence search
~~~~~~~~~~~~

The selected run's fences are the keys at fence indices (base + i) mod 1,024
for i = 0 to count - 1. Fence i is the first key of page i, and firmware keeps
them in ascending order. The engine counts the fences that are not above the
key, with the search below. Every comparison is unsigned over 128 bits.

::

   lo = 0
   n = count
   while n > 0:
       half = n >> 1
       mid = lo + half
       if fence[(base + mid) mod 1024] <= key:
           lo = mid + 1
           n = n - half - 1
       else:
           n = half
   nopage = (lo == 0)
   page = 0 if nopage else lo - 1

With sorted fences, the page is that of the last fence not above the key. A
key below the run's first fence gives ``nopage`` = 1 and page 0, and firmware
then tries the next run in the mask. Each pass of the loop is one search step
and one read of a fence bank. A count of 1 takes one step, a count of 256 at
most nine. A count of 0 never reaches an engine, because the mask leaves such
a run out. With unsorted fences the result is still the one that this
procedure gives.

Fence banks
~~~~~~~~~~~

Fence index f (0 to 1,023) lies in bank f[1:0] ^ f[3:2] ^ f[5:4] ^ f[7:6] ^
f[9:8], at row f[9:2]. With the plain bank f[1:0], the midpoints of the first
five or six steps over an aligned run of 128 or 256 fences are all multiples of
4, so three quarters of the reads would go to one bank and the block would
stall at about 0.7 lookups per cycle. The folded bank spreads every aligned run
evenly. The map is one to one, and the fill port uses it too.

Result
~~~~~~

The result word is laid out in the interface document. The tag returns
unchanged, the sequence number is the one given at acceptance, and the slice
field is h1[1:0].

Pipeline
--------

A lookup is registered at the west edge, hashed, given the next 8-bit sequence
number by the reorder buffer and queued for its slice. It travels to the slice
over registered spine stages with its key, tag, sequence number and 32 hash
bits.

The slice's input queue feeds the Bloom probe, which reads block b from all
eight level banks at once, tests the probe bits, masks the result with the
counts and selects the newest positive run. The bounds of all eight runs are
taken in that cycle and travel with the lookup, so that a lookup never mixes
bounds from two writes. A positive lookup waits for a free engine. The engine
searches the run through the crossbar, which gives each of the four fence
banks to one engine a cycle in round-robin order, together with every other
engine that waits on the same row. Results go to the slice's result queue and back over the
spine to the reorder buffer.

.. list-table:: Search step
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - midpoint of the registered bounds, request to the bank arbiter
   * - 2
     - grant, crossbar address to the bank (the macro registers it)
   * - 3
     - macro read, return mux to the engine's read-data register
   * - 4
     - 128-bit magnitude compare of key and fence key, next bounds registered

A step takes four cycles without contention. An engine whose request loses
arbitration holds it and repeats cycle 2 until it is granted, unless the bank
reads the same row for the winner, which grants it too.

.. list-table:: Latency without contention, from acceptance to the result's first offer
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register and hash
     - 1
   * - dispatch queue
     - 1
   * - request spine, two stages
     - 2
   * - slice input queue
     - 1
   * - Bloom probe (read, test and select, found queue, dispatch register)
     - 4
   * - 9 search steps
     - 36
   * - engine result register
     - 1
   * - result queue (grant, write, output register)
     - 3
   * - response spine, two stages
     - 2
   * - reorder buffer (write, read, output queue)
     - 3
   * - result output register
     - 1
   * - total
     - 55

The bound is 64 cycles, which leaves 9 cycles of margin. Each search step
fewer takes 4 cycles off. A lookup with an empty mask goes from the dispatch
register straight to the result queue, without the search and the engine's
result register, and takes 18 cycles. The testbench run ``latency`` measures
both figures at the ports.

Throughput
~~~~~~~~~~

A search of S steps holds its engine for 4S + 4 cycles, from its load to the
next load the engine can take, so 40 cycles for a 256-fence run. With the
shards balanced, a slice takes a lookup every 4 cycles when the block takes
one a cycle, which needs 10 of the 20 engines on average. Each fence bank
serves one read a cycle, so it keeps up while it takes at most 4 reads a
lookup.

Every lookup of a run reads the same first midpoints, so the load is uneven
even under the folded bank map f[1:0] ^ f[3:2] ^ f[5:4] ^ f[7:6] ^ f[9:8].
Averaged over the count + 1 outcomes of a run, each equally likely (below the
first fence, between two fences, above the last), the busiest bank takes:

.. list-table:: Reads a lookup at the busiest bank (``make fence-load``)
   :header-rows: 1

   * - Run
     - Folded map
     - Plain map f[1:0]
   * - 256 fences at base 256s
     - 2.51 of 8.01
     - 6.01
   * - 128 fences at base 256s + 128
     - 2.26 of 7.02
     - 5.02
   * - 160 fences at base 0
     - 4.11
     - 3.61
   * - 238 fences at base 498 (and 1,010, which wraps)
     - 4.75, the worst pair
     - 3.06
   * - pairs above 4, of all 262,144 (base 0 to 1,023, count 1 to 256)
     - 620
     - 10,240

With one read for one engine, a run above 4 holds its slice to about 4 / load
of the full rate: the cycle model gives 210 lookups per 1,000 cycles for 238
fences at base 498, 0.84 lookups a cycle for the block, with all 20 engines
busy and the slice's input stalled. So the crossbar grants, with one read,
every engine whose request waits on the row of the bank's round-robin winner.
Engines that queue on a bank queue on the same few fences, so one read serves
them all.

.. list-table:: Cycle model of one slice, a lookup offered every 4 cycles (``make fence-load``)
   :header-rows: 1

   * - Runs
     - Shared reads: lookups per 1,000 cycles, most busy engines
     - One read one engine
   * - aligned runs of 256 and 128 fences
     - 250, 11 and 10
     - 250, 11 and 10
   * - 160 fences at base 0
     - 250, 13
     - 243, 20, input stalls
   * - 238 fences at base 498
     - 250, 16
     - 210, 20, input stalls
   * - every pair, worst
     - 250 for all 262,144, 17 engines at most, no stall
     - 210; 620 pairs below 250, all of those above 4

The model (``model/fence_load.py``) follows the slice register by register:
the 4-entry input queue, which holds a lookup until dispatch and drops
``req_ready`` when full, the Bloom pipeline, the dispatch register, the
allocation of the lowest idle engine a cycle ahead, the 4-cycle step, the
round robin of each bank and of the result queue. Every lookup hits the run,
and its outcome comes from successive random permutations of the count + 1
outcomes. Each pair runs 9,000 cycles, counted over the last 8,000. The pairs
above 4 and those with 14 or more busy engines run again for 41,000 cycles
with three seeds, which gives the 17 engines and the 620 pairs below 250 (the
shorter runs show 596 of them, the others being just above 4). The command
takes about 11 minutes with 14 workers. ``make model-test`` checks the static
figures, and the batched model against a scalar model of the same registers.

Latency under contention has no bound. A lookup waits at a hot bank behind
the engines that reached it first, and how many there are depends on the keys
that came before it. The round robin of each bank keeps that wait short. With
a fixed priority instead, lowest engine first, the slice still takes a lookup
every 4 cycles, but an engine above the busy ones can wait hundreds of cycles
for its bank. The table gives the worst seen in the model's runs, not limits.

.. list-table:: Worst result latency and worst wait of one bank request in the model, in cycles, shared reads, seeds 1 to 20 (``python3 model/fence_load.py --latency --long-seeds 20 --workers 4``)
   :header-rows: 1

   * - Runs
     - Round robin (model, estimate at the ports, wait)
     - Fixed priority (model, estimate at the ports, wait)
   * - 160 fences at base 0 (bank 0 busiest)
     - 63, 75, 10
     - 256, 268, 127
   * - 238 fences at base 498 (bank 2 busiest)
     - 81, 93, 13
     - 1,145, 1,157, 1,088
   * - 238 fences at base 287 or 799 (bank 1 or 3 busiest)
     - 82, 94, 13
     - 1,058, 1,070, 1,003
   * - the 620 pairs above 4, worst
     - 84, 96, 14
     - 1,220, 1,232, 1,088

Each run lasts 41,000 cycles, and the model counts the last 40,000 of them
from a lookup's offer to the slice to the take of its result. The table takes
the worst of seeds 1 to 20 for each run. A wait counts from an engine's first
request cycle to its grant. A lone 9-step search takes 43 cycles in the model
and 55 at the ports (Latency without contention), so the estimate at the ports
adds 12 cycles to the model's figure. With the round robin, the worst results
seen are thus about 75 cycles at 160 fences and 94 at 238, both above the 64
of a lookup without contention, and other seeds or longer runs can give more.
The testbench run ``workload`` fails when a result of its hot-bank phases
takes more than 71 cycles at 160 fences or 86 at 238. Its keys take the gaps
of each run in turn, for which the model gives an estimate of 64 to 66 cycles
at the ports with the round robin and 87 to 108 with the fixed priority, and
the run measures 64 to 68 cycles on the RTL.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer has 256 entries, one for each sequence number. Entry s lies
in bank s[0] at row s[7:1] of two 128 x 64 two-port macros, and a valid bit
for each entry is kept in flops. Each bank takes one result a cycle, so the
write arbiter takes up to two slice responses a cycle, one for each bank, in
round-robin order among the slices. The read side releases the entry at the
head pointer once its valid bit is set, through a short output queue that
absorbs the macro's read latency, so results leave at one a cycle while
``result_ready`` is 1.

Ordering rules
~~~~~~~~~~~~~~

The ordering models of the lookup and result ports fixed these rules, which
the reorder buffer and the slices follow.

- A credit returns when the result is taken at the result port, not when its
  entry is read, so a result in the output queue still counts as outstanding.
- A slice in reset holds ``req_ready`` at 0, and lookups accepted while a
  slice is still in reset wait in the top's dispatch queue.
- The core reset clears the valid bits of the reorder buffer, the head
  pointer, the sequence counter, the output queue and the valid bits of the
  spine stages in both directions. Bank contents and the data words of the
  spine and dispatch registers survive and are never read without a valid
  bit.
- A valid bit set at a write edge is seen one cycle later, so a bank row is
  never read and written in one cycle.
- The output queue holds the read latency plus two entries. A read is issued
  while the queue's occupancy plus the reads in flight is below its depth.
- The write arbiter's priority pointer moves past a slice only when that slice
  is granted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Wrapper
     - Per slice
     - Top
     - Size (um)
   * - Bloom level bank, 256 blocks of 64 bits
     - ``fakeram_256x64``
     - ``ipe_bloom_ram``
     - 8
     - 0
     - 16.72 x 42.0
   * - Fence keys, 256 of 128 bits
     - ``fakeram_256x128``
     - ``ipe_fence_ram``
     - 4
     - 0
     - 16.72 x 84.0
   * - Reorder buffer, 128 x 64, one read and one write port
     - ``fakeregfile_128x64``
     - ``ipe_rob_ram``
     - 0
     - 2
     - 8.36 x 33.6

The four slices and the top hold 50 macros. The fakeram models in the kit OR
new data into the old word and its fakeregfile model has other ports than the
macro, so the project has its own models, which overwrite. Read data is
unknown while a macro is not enabled, so it is registered at once. The fence
macro has no write mask, which is why the slice stages the low half of a fence
key. The macros have a typical timing view only and carry a 10% derate.

The kit's macro models charge the same energy on every clock edge whether or
not the macro is enabled, so from release 3.0 each Bloom and fence wrapper
holds a clock gate of its own (``ipe_clock_gate``), enabled by the bank's read
or write and opened by ``scan_en``. The bank's ``ce_in`` keeps the same
enable. A bank then sees a clock edge only in a cycle that reads or writes it,
and its read data is still captured in the cycle after that edge. Each
reorder bank has one gate for its write clock and one for its read clock,
each enabled by that port's own enable.

A bank's gate stands beside the bank's clock pin. In the slice, the gate's
clock input hangs on a leaf of the ungated tree, so that the gated pin
arrives with the registers that the bank exchanges data with, within 20 ps of
their mean clock arrival at every corner. At the top, each reorder bank
gate gets a tap of its own, which the trunk's delay cells bring to the
registers' arrival like any other group.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - top port ``clk``, slice port ``clk``
     - 0.714 ns
     - ``func``
   * - ``axi_clk``
     - top port ``axi_clk``, generated by 2 from ``clk``
     - 1.428 ns
     - ``func``, top only
   * - ``scan_clk``
     - top port ``scan_clk``, slice port ``clk``
     - 10 ns
     - ``shift``

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 21 ps of
setup and 10 ps of hold uncertainty on every clock. The modes are ``func``
(``scan_mode`` = 0, ``scan_en`` = 0) and ``shift`` (both 1).

``axi_clk`` arrives on its own port from a divider outside the block, so the
AXI4-Lite port is clocked at the boundary in the phase that the outside master
uses. Paths between ``axi_clk`` and ``core_clk`` are synchronous and timed.
At the top, two clock muxes (``ipe_clock_mux``) selected by ``scan_mode`` put
``scan_clk`` on every register in shift mode, one for the core domain and the
slices, one for the AXI4-Lite domain.

Run-bound writes cross from the AXI4-Lite domain to the core domain through a
four-phase request and acknowledge pair. The core side performs a request once
and holds its acknowledge until the request falls, so either reset alone can
cut the exchange at any point without losing or repeating more than that one
idempotent write.

Each reset is synchronized by ``ipe_reset_sync`` and then used as a
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
The core reset reaches each slice and each band of the top (north, west and
south) through one more register stage, so no reset net spans the die in one
cycle. In ``scan_mode`` the synchronizers are bypassed, so the reset pins drive
the reset nets directly. The bypass mux and the two clock muxes are single kit
cells that synthesis keeps whole, so that the case value of ``scan_mode`` cuts
the unused input in each mode. The effect of each reset and its minimum length
are given in the interface document.

Floorplan
---------

The top is a rectangle of 380.11 x 494.10 um, a height to width of 1.30. The
four slices form a 2 x 2 group with channels of 12 um between the rows and
11.61 um between the columns, which hold no cells. The east column stands a
whole number of sites and M5 pitches from the west one, so that the pins of
all four slices lie on one set of top M5 tracks. The north slices stand unmirrored with their pins on their north edges,
under the north band. The south slices are mirrored about the x axis, so their
pins face down to the south band. No net to a slice crosses another slice, and
every stage at a slice's pins stands on cell rows beside them. Three bands around
the group hold the top's own cells:

.. list-table::
   :header-rows: 1

   * - Band
     - Size (um)
     - Contents
   * - North
     - 70 across the die
     - lookup input and hash, dispatch queues of the north slices, reorder
       buffer with its two macros two thirds of the way up the band, result
       output, all spine stages of the north slices, the north pair stages
   * - South
     - 29.43 across the die
     - AXI4-Lite slave, fill port stage, the stages at the pins of the south
       slices, the south pair stages between the pins of the two south slices
   * - West
     - 64.26 along the whole west edge
     - dispatch queues of the south slices, run-bound control beside the
       channel between the slice rows, through stages of the south slices just
       above the south band, buffers between the bands

The height is set by the slices and the bands: 29.43 + 2 x 191.268 + 12 + 70 =
493.97 um, which is 494.10 on the row grid. The south band is as tall as the
signals of both south slices need where they run east along it at its west end:
2 x 362 pins over about 38 horizontal tracks per um on M2, M4 and M6, used to
65%, is 29.3 um. At 75% and 70% the global route overflowed by a track along
the band and at its west end (top 54 and top 55). The width is what the 1.3
target leaves, 494.10 / 1.3 = 380.1 um, of which the slices and their channel
take 315.85, so the west band is 64.26 um. The floorplan script derives these
figures from the slice's abstract and the netlist, so they follow the slice
outline.

The lookup, result, test and ``rst_n`` pins are on the west edge beside the
north band. ``clk`` and ``scan_clk`` are on the west edge at 226.8 um, halfway
between the two rows of slice pins (see Clock distribution). The fill, AXI4-Lite, ``axi_clk`` and ``axi_rst_n`` pins are on
the south edge west of the south-west slice's pins, so that the fill and
run-bound wires to the north pair stages turn up the west band at once. The
eFuse keep-out takes the north-east 70 x 70 um, with its rows, taps and grid cut
out and M1 to M4 blocked. The pins of the north-east slice lie on its north edge
from 248.7 to 325.0 um, so the east 18 um of them sit under the keep-out's south
edge. They are on M5, which the keep-out allows, and are reached from M5 and
above.

Every stage that faces a slice's pins (both spine stages there, the slice's
reset stage and its run-bound registers) is held during global placement in a
region beside those pins, together with every cell whose outputs feed only that
stage, so that a skid stage and its enable tree stand together and only
register-to-register wires run between the bands. The north pair stage of the fill and
run-bound paths stands at the west end of the north band, and the south pair
stage between the pins of the two south slices, so that neither south slice is
fed along the whole band. The dispatch queues of the south slices are held in
a region across the west band just above the run-bound control, so that the
hash reaches them in one cycle and they reach their through stages in the
next. Wires between the bands
run down the west band and along the south band, where buffers can stand, and
are repeated every 100 um. A net that still reaches a slice pin more than 100 um
from its driver gets a strong driver at its band and a 0.16 um rule on M7.

Slice outline
~~~~~~~~~~~~~

The slice outline follows from 62% starting utilization, counted as standard
cells and macros over the core area at the floorplan, with every flop already
a scan flop. With 20 engines the slice holds about 6,400 um2 of standard
cells, and its twelve macros take 11,236 um2 (eight Bloom banks of 16.72 x
42.0 um and four fence banks of 16.72 x 84.0 um), so the core is about
28,460 um2. The macros stand in columns on the south 168 um, flush with the
core edges. From west to east you find four Bloom banks facing east, an 18 um
Bloom channel, two fence banks facing east, the engine channel, two fence
banks facing west, an 18 um Bloom channel and four Bloom banks facing west.
The engine channel is sized for about 58% local density from the engines' and
crossbar's share of the cells (about three quarters), which gives 48.3 um, and
the north strip over the columns takes the rest of the outline. Banks in one
column stand a whole number of M4 pitches apart (0.48 um for Bloom banks,
1.44 um for fence banks), because read-data pins right at a bank's lower edge
otherwise break M4 spacing to the bank below. The slice is 152.064 x 191.268 um
(151.20 before the crossbar's shared reads, review row S9 of the design review),
and every pin is on its north edge within 100 um of its west corner.

Power
~~~~~

The slice's grid has M1 and M2 rails along the rows and M5 and M6 straps, with
its supply pins on M6 and M5 straps over the macros' M4 rails. At the top, M8
and M9 carry power only, in straps of 1.8 um at a 6 um pitch for each rail, so
that they cover 60% of each layer. The slices drew about 3.5 W/mm2 in release
2.0 and draw about 2.2 W/mm2 with the bank clock gates of release 3.0, and with
bumps 50 um apart the current spreads mostly in these two layers. M7 joins M8
to the M6 straps of the bands and to the slices' M6 pins, in straps of 0.544 um
under each M9 strap, which leave about four fifths of M7 for signals. A via
stack from M6 straight to M9 was tried first, and its M7 pads, as wide as M9,
broke M7's 0.64 um width limit. The reorder banks get their own M5 straps at
the slice's 2.16 um pitch, because the top's M5 straps left one strap of each
rail over a bank. The top's grid is fed from bumps of each rail on a 50 um
pitch, each a 16 um pad that joins the M9 straps of its rail beneath it, given
to the sign-off's drop analysis as source points every 2 um along those straps.
Because the drops of the two levels add, the 3% static IR budget is split as
1.0% in the slice and 2.0% at the top. Macro power is taken as 3 mW for each
256 x 64, 5 mW for each 256 x 128 and 2.5 mW for each 128 x 64 macro.

Clock distribution
~~~~~~~~~~~~~~~~~~

The fill port sets how much insertion delay the top's clock can carry. Its
390 ps budget counts from the mean clock arrival L at the registers, and the 5%
derates take 0.1 L from the port's window, once for setup at SS and once for
hold at FF. With the port stage's registers at the mean, the stage's shortest
path (the input buffer and the skid stage's two AO22 cells, about 78 ps at SS
and 45 ps at FF) leaves:

- a setup slack at SS of 714 - 390 - 21 - 13 (setup time) - 78 - 0.1 L(SS),
  or 212 - 0.1 L(SS) ps,
- a hold slack at FF of 45 - 10 - 7 (hold time) - 0.1 L(FF), or 28 - 0.1 L(FF)
  ps.

A hold buffer that adds 1 ps at FF adds about 2.5 ps at SS, so hold at FF is
the side to protect. The target is the insertion at which the shortest path
holds at FF without a buffer, L(FF) = 280 ps, which is about 440 ps at SS. A
port register that stands 10 ps from the mean at one corner costs that corner
10 ps as well, so the registers must stay at the mean at SS and at FF, not at
one corner only.

The slices set the floor. Their own tree takes 190 ps at SS behind their clock
pins (129 ps at FF), and their pins lie on the outer edges of the slice group.
The clock therefore enters the west edge at 226.8 um, halfway between the two
rows of slice pins, and the core clock mux and a root buffer stand beside the
pin. A trunk of BUFx12f cells, at most 100 um apart, runs up and down the west
band and along the north and south bands, 15 um above the north band's foot and
along the middle of the south band. It never crosses a slice, so every trunk
buffer stands on cell rows, and its nets take a rule of double width and
spacing on M5 to M7. The farthest slice pins lie about 500 um of trunk from the
entry.

The top's registers are split into three regions in each band. Each region,
each clock gate, each reorder bank, each slice and the fill port stage gets a
tap buffer, at the centre of its registers or just outside its clock pin, fed
from the nearest trunk buffer. The tree builder grows the leaves below each
register tap and each clock gate, and leaves the trunk and the taps of the
slices and banks as they are. The groups then arrive at different times,
because the trunk reaches the far slice pins last. Delay cells (BUFx4f) are
added before each early group's tap until every group meets the latest one at
SS and FF within half a cell. A slice counts as its clock pin's arrival plus
the mean insertion of its registers, which the slice's views record at each
corner. A delay cell scales from SS to FF a little unlike the wire-heavy trunk
and the slices' trees, so a cell is added only where it brings its group closer
on the mean of both corners.

``axi_clk`` enters the south edge and is repeated from its pin to the AXI mux,
which stands beside the scan clock pin on the west edge. Delay cells behind the
mux bring the AXI registers to the core registers' mean. In shift mode
``scan_clk`` reaches both muxes from the west edge, so delay cells go on one
mux's scan input until ``scan_clk`` reaches the two muxes as far apart as
``clk`` and ``axi_clk`` do in functional mode, and the shift trees then meet as
the functional ones do.

.. list-table:: Top's ``core_clk`` at its registers (project clock tree report, top 59)
   :header-rows: 1

   * - Corner
     - Mean insertion (ps)
     - Skew (ps)
     - Stock tree, top 52
   * - SS
     - 497.2
     - 23.8
     - 503.7, 28.1
   * - TT
     - 377.8
     - 22.5
     - 394.4, 30.1
   * - FF
     - 314.2
     - 26.6
     - 337.3, 32.2

The built insertion is about 55 ps over the 440 ps target at SS. The trunk
takes about 210 ps at SS from the root to the far slice pins, which is about
0.4 ps a micron with BUFx12f cells at 0.63 V, and the slices add their 190 ps.

The fill port stage's tap gets its delay cells last, until the stage meets the
mean of the top's registers at both corners rather than the latest group. On
the routed top the derates take about 0.15 L of the port's window, not 0.1 L,
because the late and early arrivals of the register nearest the mean lie about
7% either side of it, 72 ps apart at SS and 42 ps at FF (top 65). The shortest fill path is
also shorter than the budget above assumed, because each bit reaches the skid
register through the input buffer and one AO22 (about 31 ps at FF) and the
output register through both AO22 cells. At the mean, the skid register's path
then needs about 30 ps of hold delay at FF and the output register's about
15 ps, while the output register's path keeps about 75 to 95 ps of setup slack
at SS before any hold delay. A hold buffer adds about 2.5 ps at SS for each ps
at FF in RVT and under 2 ps in SLVT, so the output register's hold delay must
stay under about 30 ps at FF in RVT cells, or 40 ps in SLVT cells.

The flow therefore repairs the fill port paths' hold on their own, after the
rest of the top. Each register is padded on its own branch, never on the net
that the two registers of a bit share, because the output register would
otherwise carry the skid register's longer delay. With SLVT buffers and a
margin of 10 ps, the output register's path takes 15 + 10 ps and up to one
buffer step of about 8 ps, 33 ps at FF or about 65 ps at SS, which leaves 10 ps
or more of its setup slack at SS for the routed clock to move. The flow's
own 15 ps margin, in RVT cells, took three buffers (99 ps at SS) on that path.
These paths are then kept from the later repairs until the global route's
repair has run, and the timing ECO on the routed wires may size and pad them.

The delay cells are chosen on placement estimates, and the routed wires move
each group by its own amount, 5 to 23 ps at SS and 15 to 31 ps at FF on the
first gated layout, where every group's gate and tree also scale from SS to FF
more than the slices' trees. After routing and filling, before the timing ECO,
a clock trim therefore measures every group on the extracted wires, one corner
a session and midway between early and late arrival, and swaps delay cells
between SLVT, LVT and RVT, which share one footprint and pin shape, so that no
wire changes. A swap adds mostly slow-corner delay, about 2.7 ps at SS for
each ps at FF, so the trim finds the narrowest pair of windows, one at SS and
one at FF, that every group of the top's registers can reach, and sets each
group in the middle of its range. The slices' taps aim at the mean of the top's
groups at SS and the fill port stage's tap is one of the groups. On release
3.0's top it swapped 97 of 753 delay cells and took the skew of the top's
registers from 37.4 to 18.3 ps at SS and from 30.5 to 22.9 ps at FF, for
13.6 ps more insertion at SS (``runs/top_gated_closure.rst``).

Scan and clock gating
---------------------

Each slice has 12 balanced chains, with its scan ports in the RTL. A tester
shifts the block's 56 chains together, so they are balanced as its ports see
them. The top leads a segment of its own core-clock flops into each of the 48
slice chains, sized so that segment and slice chain come to the common
length, and cuts the rest of its flops into its 8 own chains. Each segment
takes the flops nearest the way from its port to its slice's pin. Every chain
at the ports then holds 801 or 802 flops (44,890 in all), at most 1,000. A
chain holds one clock domain, or has a lockup latch where the
domain changes, and no chain ends on a synchronizer's first stage. Clock gates
(``ipe_clock_gate``, an ICG cell with its test enable on ``scan_en``) cover
the engines, the Bloom stage and every Bloom and fence bank's clock in the
slice, and at the top the reorder output registers, both clocks of each
reorder bank, the dispatch slots, the data words of both request spine
stages and the run bounds. A gate at the top takes its enable from registers
in the gated stage's own band, where needed from a local copy of a register
that stands in another band, so that no valid crosses the die into a gate.
The lookup input stage and the fill port stage stay ungated.

Spare cells
-----------

From release 2.0 both levels carry spare cells, so that a logic fix found after
the masks are made can be wired on the metal layers alone. Spares stand in
clusters, and each cluster holds every kind of gate, so that a change of a few
gates finds what it needs within one cluster. Three mixes are used.

.. list-table:: Cells of one cluster, by mix
   :header-rows: 1

   * - Kind
     - Cell (LVT)
     - Light
     - Full
     - Engine
   * - Inverter
     - ``INVx2``
     - 2
     - 2
     - 4
   * - Buffer
     - ``BUFx2``
     - 1
     - 2
     - 3
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 2 each
     - 3 each
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - 1 each
     - 3 each
   * - AOI21, OAI21, AOI22, OAI22
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 1 each
     - 3 each
   * - AOI211
     - ``AOI211x1``
     - 0
     - 1
     - 3
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 1 each
     - 3 each
   * - Scan flop
     - ``SDFHx1``
     - 1
     - 1
     - 5
   * - Tie low
     - ``TIELOx1``
     - 1
     - 2
     - 3
   * - Cells
     -
     - 15
     - 20
     - 48

Every cell is LVT, from the restricted list, at x1 drive or more, so that a
spare can stand in a path at 1.4 GHz. The flop is LVT too, because an RVT flop
would cost a changed path about 34 ps at SS (clock to QN and setup), more than
the slice's setup slack, and a metal-only change cannot swap the Vt later.
Every gate input is tied to a tie cell of its cluster, taken in turn, and every
gate output is left open. A gate with its inputs low draws no crowbar current,
and a change moves only the wires at its pins.

The top's clusters and the slice's Bloom channels take the light mix. The
slice's engine channel and north strip take the full mix, except over the
engines' control band, the north fifth of the engine channel and the strip
above it, where the control registers of all 20 engines stand. A fix in the
engine is made once for each engine, so the clusters there take the engine
mix. Its 7 clusters hold 35 flops, 28 inverters and 21 of every other gate
kind, enough for a counter bit with its reset (a flop, XOR2, NAND2 and AND2) in
every engine, each within 20 um of the engine's own registers.

The crossbar's grant logic pulls the 20 engines' request registers
(``state_request``) into one clump, and the placer puts that clump wherever
the crossbar lands. In release 3.0's first gated slice it landed above the
east fence column, where only 12 of the 20 found a spare flop of their own. A
placement region of 6 by 6 um at the centre of the channel's four engine-mix
clusters now holds the request registers during global placement, and each
engine-mix cluster carries five flops, so that the 20 flops of those four
clusters lie within the reach of the whole clump. The other control registers
and the crossbar stay free.

Spare flops
~~~~~~~~~~~

Each spare flop has D on its cluster's first tie cell, its clock on the level's
core clock net (the ``clk`` port in the slice, the core clock mux's output at
the top) and its scan enable on ``scan_en``. It is placed and fixed after the
first global placement and before the chains are stitched, so the stitch takes
it into a chain by its place like any register. A later change that uses the
flop keeps full scan and needs no new clock wiring.

A change that uses a spare flop must allow for what the flop lacks. It has no
reset, and the design's registers reset synchronously, so D must be gated with
the unit's synchronized reset through a NAND2, NOR2 or AND2 of the cluster. It
gives only QN, so the state is inverted or an inverter follows. At the top
every spare flop is on the core clock, and a fix inside the ``axi_clk`` domain
(the AXI4-Lite slave) finds no spare flop on its clock. Moving a spare flop to
``axi_clk`` would put a second domain into its chain without a lockup latch.
Hold buffers for a change come from the cluster's own buffers.

While unused, a spare flop still toggles its clock pin and loads its leaf of
the clock tree. At TT, 0.7 V and 1.4 GHz, with every other pin held, its
internal power, the switching of its clock pin and its share of the leaf's wire
come to 2.55 uW a flop in the slice and 1.59 uW at the top (``make
spare-power``). The slice's 57 spare flops take 0.15 mW of its 103 mW, the
top's 53 take 0.08 mW, and the whole block's about 0.66 mW.

The spares add flops to the slice's registers, and its 12 chains then hold
768 or 769 flops each. The block's 56 chains, which the package fixes, can
hold 56,000 flops at 1,000 a chain, and hold 44,890 with the spares, which
leaves room for about 11,100 more. The top uses 53 spare flops, one for each
cluster, on its own chains. The floorplan script reads the chain count from
the package, the slice's chain lengths from its final netlist and the flops of
each mix from the insertion script, and stops when the spare flops would not
fit.

Clusters
~~~~~~~~

The clusters stand on a grid over each region of a level's logic, so that
every standard cell has a cluster centre within 20 um in the slice and 30 um at
the top. Each region gets the fewest rows and columns of clusters that bring
every point of it within 80% of that reach, which leaves the rest for a
cluster's own spread and for legalization. The floorplan script derives the
regions and the grid from the outline, moves the centres as below, checks that
every point of each region off the macros lies within 90% of the reach, and
writes the centres and their mixes into the floorplan.

.. list-table:: Spare clusters by region
   :header-rows: 1

   * - Level
     - Region
     - Size (um)
     - Clusters
     - Mix
   * - Slice
     - west and east Bloom channels
     - 18.0 x 169.4 each
     - 1 x 8 each
     - light
   * - Slice
     - engine channel
     - 48.1 x 169.4
     - 2 x 10
     - full, engine in the north two rows
   * - Slice
     - north strip
     - 151.0 x 20.1
     - 7 x 1
     - full, engine over the engine channel
   * - Top
     - west band
     - 64.3 x 494.1
     - 2 x 14
     - light
   * - Top
     - south band, east of the west band
     - 315.8 x 29.4
     - 9 x 1
     - light
   * - Top
     - north band, between the west band and the eFuse keep-out
     - 245.8 x 70.1
     - 8 x 2
     - light

The global route of release 1.0 overflowed the slice by a track at 110 gcell
edges. 88 lie beside the west fence banks' pins, 5 at the east fence gap and 9
in the east Bloom channel at mid-height, and the rest near the north end of
the engine channel. The slice's channels therefore take an even number of rows,
which keeps every cluster about 8.5 um above or below mid-height. Some clusters
still stand near a marker: one lies 1.7 um from the east Bloom channel's
mid-height group and one 3.3 um from a marker at the north end of the engine
channel, and 16 of the 110 markers lie within 8.5 um of a centre. At the top
the markers lie where the west band turns into the south band and along the
slices' west edges, 8 um and more from a cluster.

Two more rules move a centre at the top. A row within 5 um of the clock
trunk's line (the middle of the south band, and 15 um above the north band's
foot) moves 5 um off it, so the trunk's buffers and wide wires keep their
places. A centre that falls on a macro, grown by its halo and 2 um, moves to
the nearest side that is not the macro's pin edge. One centre fell on the
second reorder bank and stands east of it. With these moves every point of the
top's bands lies within 26.2 um of a centre, and every point of the slice's
regions within 14.4 um.

The slice holds 43 clusters (16 light, 20 full and 7 engine, 962 cells) and the
top 53 light clusters (795 cells). Against release 1.0's standard cells, fill
and taps excluded (50,570 in the slice and 42,651 at the top), that is 1.9% at
each level. The slice's core is still sized at 62% from its netlist without spares.

Insertion and protection
~~~~~~~~~~~~~~~~~~~~~~~~

The gates and the remaining tie cells come after global placement and before
repair and detailed placement. Each cell is placed and fixed on the free site
nearest its cluster's centre, so a cluster forms a compact patch around its
flops. Gates, tie cells and tie nets are marked don't-touch, so repair,
resizing and buffering leave them alone, and fill only takes the sites around
them. The flops are don't-touch too, except while the clock tree is built,
because the tree builder refuses a don't-touch sink.

The spare check measures all of this on each level's final DEF: the spares by
master and cluster against each cluster's mix, their connections, their fixed
placement, the share of the level's cells and the distance from every standard
cell to its nearest cluster centre. The spare flops have no observable output
in functional mode, because scan_en is 0 there and their QN reaches only scan
inputs and ``scan_out``. The equivalence proof, which holds ``scan_en`` at 0 and
leaves the scan outputs out, the four-state reset check, the gate-level runs,
the scan shift of every chain, the cell list check and the SLVT share are run
with the spares in.

After a metal-only change, you give the check the change's edit file with the
changed DEF (``make check-spares-top SPARES_TOP_DEF=... SPARES_TOP_EDITS=...``,
and ``SPARES_SLICE_DEF`` and ``SPARES_SLICE_EDITS`` for the slice). Every pin
that the file names must be on the net it gives, or open where the file
disconnects it, and the other pins of a spare that it uses stay as above. A
tie counts as used when the file connects another cell to its net. Every other
spare is checked as above, and a spare that the DEF shows in use but the file
leaves out fails the check. The distance to a cluster is then taken from the
centre of its unused cells, and a cluster with no unused gate or flop no longer
counts, so the reach holds for the spares that a later change can still use.
The check fails on an edit file that can't be read, that is for the other
level, or that names an instance or net that the DEF lacks.

Cells
-----

The restricted libraries are derived at build time from the installed ASAP7
kit for LVT, RVT and SLVT. For every Vt they remove each combinational cell
below x1 drive (xp33, xp5, xp67) and each AND-OR or OR-AND gate, inverting or
not, with more than four inputs. Flops, scan flops, clock gates, tie, tap and
filler cells stay. LVT is the base, SLVT is held to at most 32% of the
instances at each level, and RVT serves leakage recovery. Hold repair uses
buffers, because the list has no delay cells.
