Interface
=========

igualada-ipe is driven from one core clock. You send it lookups on the lookup
port and take ordered results from the result port. Firmware loads Bloom filter
blocks and fence keys through the fill port and sets the bounds of each run
through the AXI4-Lite slave. Every port below is a top-level port of
``ipe_top``. Vectors are little-endian (bit 0 is the least significant).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.4 GHz (0.714 ns). Every port except AXI4-Lite is timed
       against it.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by 2 outside the block and in phase
       with it (each ``axi_clk`` rising edge coincides with a ``clk`` rising
       edge).
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``axi_rst_n``
     - in
     - AXI4-Lite reset, active low, asynchronous at the pin.
   * - ``scan_clk``
     - in
     - Scan shift clock, 100 MHz, used only when ``scan_mode`` is 1.
   * - ``scan_mode``
     - in
     - 0 in functional operation. 1 selects ``scan_clk`` on every register
       and bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 0 in functional operation. 1 shifts the scan chains.
   * - ``scan_in[55:0]``
     - in
     - Scan chain inputs. Bits 7 to 0 are the top's own chains, and bits
       8 + 12s to 19 + 12s are the chains of slice s.
   * - ``scan_out[55:0]``
     - out
     - Scan chain outputs, numbered as ``scan_in``.

Hold ``scan_mode`` and ``scan_en`` at 0 in functional operation. Both
``clk`` and ``axi_clk`` must run while either reset is low.

Lookup port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``lookup_valid``
     - in
     - A lookup is offered.
   * - ``lookup_ready``
     - out
     - The block accepts the offered lookup at this edge.
   * - ``lookup_key[127:0]``
     - in
     - Key prefix, compared as an unsigned 128-bit number.
   * - ``lookup_tag[15:0]``
     - in
     - Returned unchanged in the result.

A lookup is accepted at a rising edge of ``clk`` where ``lookup_valid`` and
``lookup_ready`` are both 1. Once you raise ``lookup_valid`` you must hold it
and the key and tag until the lookup is accepted. ``lookup_ready`` can fall in
any cycle. It is 0 while 256 lookups are outstanding (accepted and their
results not yet taken), while the block is in core reset, and while an internal
queue is full.

With 20 engines a slice (``CONFIG`` bits 7:0), the block sustains one lookup
a cycle. If you offer a lookup in every cycle,
with successive lookups sent to the four slices in turn by hash shard, each
positive in a Bloom filter, and ``result_ready`` held at 1, ``lookup_ready``
stays at 1 once the pipeline has filled.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``result_valid``
     - out
     - A result is offered.
   * - ``result_ready``
     - in
     - You take the offered result at this edge.
   * - ``result_data[63:0]``
     - out
     - Result word, below.

Results leave in exactly the order in which their lookups were accepted. The
block holds ``result_valid`` and ``result_data`` until you take the result.
You may hold ``result_ready`` low for any time, and no result is lost. Once
256 results wait, ``lookup_ready`` stays low until you take one.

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
     - Page index in the selected run
   * - 26:24
     - run
     - Selected run, the newest positive one; 0 when ``hit`` is 0
   * - 27
     - hit
     - 1 when any bit of ``mask`` is 1
   * - 28
     - nopage
     - 1 when the key is below the first fence of the selected run
   * - 29
     - older
     - Revision 3: 1 when any bit of ``mask`` above bit ``run`` is 1.
       Revisions 1 and 2: reserved, 0
   * - 31:30
     - reserved
     - 0
   * - 39:32
     - mask
     - Bit r is 1 when run r has a non-zero fence count and its Bloom block
       tests positive
   * - 47:40
     - seq
     - Sequence number that the block gave the lookup
   * - 49:48
     - slice
     - Slice that served the lookup (bits 1:0 of h1)
   * - 63:50
     - reserved
     - 0

``page`` is 0 whenever ``hit`` is 0 or ``nopage`` is 1. When ``hit`` is 1 and
``nopage`` is 1, firmware continues with the next set bit of ``mask`` above
``run``, because an older run may still hold the key. The functions behind
these fields are defined in the plan, section Function.

In revision 3, ``older`` tells you whether such a bit exists. It is 1 exactly
when a run older than the selected one also has a non-zero count and a positive
Bloom block, and it is 0 whenever ``hit`` is 0, since ``mask`` is then 0. It
is 0 for run 7, which has no older run. With ``hit`` 1, ``nopage`` 1 and
``older`` 0, no older run remains to be searched. ``older`` comes from the
same lookup as the other fields of the word and leaves with them. Read ``ID``
to learn whether bit 29 carries ``older`` (revision 3) or is reserved.

Fill port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fill_valid``
     - in
     - A fill word is offered.
   * - ``fill_ready``
     - out
     - The block accepts the fill word at this edge.
   * - ``fill_addr[15:0]``
     - in
     - Word address, below.
   * - ``fill_data[63:0]``
     - in
     - Word to write.

The handshake rules are those of the lookup port. ``fill_ready`` is 0 while
the block is in core reset and can fall in any cycle.

.. list-table:: Fill address map
   :header-rows: 1

   * - Bits
     - Bloom word (bit 13 = 0)
     - Fence half (bit 13 = 1)
   * - 15:14
     - slice s
     - slice s
   * - 13
     - 0
     - 1
   * - 12:11
     - must be 0
     - must be 0
   * - 10:8
     - level (run) r
     - fence index f, bits 9:7
   * - 7:1
     - block b, bits 7:1
     - fence index f, bits 6:0
   * - 0
     - block b, bit 0
     - half: 0 for key bits 63:0, 1 for key bits 127:64

A fill word with bit 12 or 11 set is accepted and dropped.

A Bloom word writes the 64-bit block b of run r in slice s. Bit p of the
block is ``fill_data[p]``.

A fence key is written in two halves. The low half (bit 0 = 0) is held in a
staging register of the slice and writes nothing. The high half (bit 0 = 1)
writes the whole key at fence index f as ``{fill_data, staged half}``, with
the staged half that the last low-half fill to that slice left. Write the low
half first. Core reset clears the staging register to zero.

Each write overwrites the old word completely.

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - Write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - Write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - Read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - Read data channel

Every channel follows the AXI4-Lite handshake rules and is sampled at the
rising edge of ``axi_clk``. The slave has no protection inputs.

The slave serves one transaction at a time. It raises ``s_axi_awready`` and
``s_axi_wready`` together, in the same cycle, once both ``s_axi_awvalid`` and
``s_axi_wvalid`` are 1. It takes no new address until the response of the
current transaction has been taken. At an ``axi_clk`` edge with no
transaction in progress, the slave starts the read if one is offered, or else
the write, and raises that transaction's ready signals in the next cycle. When
a read and a write of one register are both offered at such an edge, the read
returns the value before the write.

The slave can still accept a read or a write at the 3rd ``axi_clk`` edge after
``rst_n`` falls, and accepts nothing from the 4th edge until the core and every
slice have left reset. After ``axi_rst_n`` falls it accepts nothing from the
3rd ``axi_clk`` edge until its own reset ends.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - read
     - 0x1FE0_0001 in revision 1 (release 1.0), 0x1FE0_0002 in revision 2
       (releases 1.1 and 2.0), 0x1FE0_0003 in revision 3 (releases 2.1 and 3.0)
   * - 0x004
     - ``CONFIG``
     - read
     - bits 7:0 engines per slice, bits 15:8 slices (4), bits 23:16 runs per
       slice (8), bits 31:24 zero
   * - 0x100 + 0x20 s + 4 r
     - ``RUN[s][r]``
     - read and write
     - bits 9:0 fence base, bits 24:16 fence count, other bits zero

Release 3.0 carries revision 3 in its RTL, where release 2.1 added it to the
release 2.0 layout by metal alone. The ports, registers and results are those
of release 2.1, so ``ID`` stays 0x1FE0_0003.

Each ``RUN`` register gives the bounds of run r (0 to 7) in slice s (0 to 3).
Run r uses fence indices base, base + 1, ... base + count - 1, each taken
modulo 1,024. A count of 0 disables the run: its Bloom result is ignored and
its ``mask`` bit is 0. Core reset sets every base and count to 0. A read of
``RUN`` accepted after ``rst_n`` falls returns the value before the reset or 0.

A write applies its byte strobes to the register's present value:
``s_axi_wstrb[0]`` writes base bits 7:0, ``[1]`` base bits 9:8, ``[2]`` count
bits 7:0 and ``[3]`` count bit 8. Bits outside the fields are ignored. The
count that results from the merge (the merged count) may be up to 511, and
the two revisions treat one above 256 differently:

.. list-table:: ``RUN`` write with a merged count above 256
   :header-rows: 1

   * - Revision (``ID``)
     - Response
     - Effect
   * - 1 (0x1FE0_0001)
     - OKAY
     - The count is stored as 256, with the merged base.
   * - 2 (0x1FE0_0002) and 3 (0x1FE0_0003)
     - SLVERR
     - None. Base and count keep their values, in the top and in the slice,
       and no lookup sees the write.

A merged count of 256 or less is written and answered OKAY in both
revisions. For example, a write of strobe 0b1000 with ``s_axi_wdata[24]`` set
takes a stored count of 0 to 256 and is accepted, but takes a stored count of
1 to 257, which revisions 2 and 3 refuse. Read ``ID`` to learn which rule applies.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - read of ``ID``, ``CONFIG`` or ``RUN``
     - OKAY (0b00) with the register's value
   * - write of ``RUN``
     - OKAY, after the bounds have reached the slice
   * - write of ``RUN`` with a merged count above 256, revisions 2 and 3
     - SLVERR, no effect
   * - write of ``ID`` or ``CONFIG``
     - SLVERR (0b10), no effect
   * - any other address, or bits 1:0 not zero
     - SLVERR; a read returns 0

A lookup accepted at or after the first ``clk`` edge at which ``s_axi_bvalid``
of a ``RUN`` write is 1 uses the new bounds.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A fill and a lookup on one SRAM bank in one cycle
     - Both complete. The fill write takes the bank and the lookup's read
       waits. The lookup sees the old or the new word; the order is free.
   * - A lookup accepted no earlier than 2 cycles before a fill word is
       accepted
     - It sees the word.
   * - A ``RUN`` write while searches of that run are in flight
     - A lookup accepted before the first ``clk`` edge at which the write's
       ``s_axi_bvalid`` is 1 uses either the old or the new bounds of all
       eight runs of its slice, taken in one cycle. Which one is free.
   * - A ``RUN`` write after fill words
     - A lookup that uses the new bounds also sees every fill word accepted
       before the write's AW handshake.
   * - An AXI read and write both offered at an ``axi_clk`` edge with no
       transaction in progress
     - The read is started first.
   * - 256 lookups outstanding
     - ``lookup_ready`` stays 0 until a result is taken.
   * - ``result_ready`` held low
     - Results wait in the reorder buffer; none is lost or reordered.
   * - A transfer accepted before ``rst_n`` falls, or at the 1st to 3rd
       ``clk`` edge after it
     - A lookup outstanding when ``rst_n`` falls, or accepted after it, may
       return no result. A fill accepted before ``rst_n`` falls is written. A
       fill accepted after it may or may not be written.
   * - A ``RUN`` write accepted before ``rst_n`` falls, or at the 1st to 3rd
       ``axi_clk`` edge after it
     - If ``s_axi_bvalid`` is 1 at or before the 3rd ``axi_clk`` edge after
       ``rst_n`` falls, the write was answered before the reset and reads back
       0 after it. Otherwise it waits, is merged again with the reset values
       (base and count 0) once the core reset ends, and is answered as that
       merge decides. In revisions 2 and 3, a write whose merged count was
       above 256 can therefore be answered SLVERR just before a core reset, or
       be merged again after it and answered OKAY (a strobe 0b1000 write of
       count bit 8 then stores a count of 256).
   * - ``axi_rst_n`` with an AXI read or write accepted and its response not
       yet taken
     - A write may or may not take effect. No response is given, and a
       response already offered is withdrawn.
   * - A transfer in the first cycle after a reset ends
     - It is accepted once the ready signal rises, and served normally.

The rule for a ``RUN`` write after fill words lets you write a run's Bloom
blocks and fences and then its ``RUN`` register at once, without waiting for
the words to reach the banks. It holds because a fill word never waits once
the port has accepted it, outside a core reset, and is written into its bank
at the 3rd ``clk`` edge after its transfer. A ``RUN`` write reaches the
slice's run bounds at the 6th edge after its AW handshake or later, and a
lookup takes the bounds 2 cycles after its Bloom read. A lookup that uses the
new bounds therefore reads its Bloom blocks, and later its fences, after every
fill word accepted before the AW handshake has been written. The testbench run
``bounds`` measures in every slice from which cycle a lookup sees a fill word
and uses new bounds, and checks the rule with every engine of a slice busy.

Resets
------

Each reset pin passes through a two-stage synchronizer and is then used as a
synchronous reset. A reset takes effect a few cycles after the pin falls and
ends a few cycles after it rises, as below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 cycles of ``clk``
     - every core register, in the top and in all four slices: queues,
       engines, the reorder buffer and its valid bits, the output register,
       the sequence counter, run bounds and the staging registers
     - SRAM contents, the AXI4-Lite slave
   * - ``axi_rst_n``
     - 8 cycles of ``axi_clk``
     - the AXI4-Lite slave and any transaction in it
     - run bounds and every core register

.. list-table:: Reset timing, counted in rising edges after the pin changes
   :header-rows: 1

   * - Event
     - Bound
   * - ``lookup_ready`` and ``fill_ready`` are 0 after ``rst_n`` falls
     - at every ``clk`` edge from the 4th, the first that samples them at 0,
       until the reset ends; a transfer can still be accepted at the 3rd
   * - ``result_valid`` is 0 after ``rst_n`` falls
     - at every ``clk`` edge from the 5th, the first that samples it at 0; a
       result can still be taken at the 4th
   * - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 after
       ``rst_n`` falls
     - at every ``axi_clk`` edge from the 4th, the first that samples them at
       0, until the core and every slice have left reset
   * - ``lookup_ready`` and ``fill_ready`` can be 1 after ``rst_n`` rises
     - from the 8th ``clk`` edge on, at the latest
   * - the AXI4-Lite slave accepts after ``rst_n`` rises
     - from the 8th ``axi_clk`` edge on, at the latest
   * - ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 after ``axi_rst_n`` falls
     - at every ``axi_clk`` edge while ``axi_rst_n`` is low, the 1st included
   * - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 after
       ``axi_rst_n`` falls
     - at every ``axi_clk`` edge from the 3rd, the first that samples them at
       0, until the slave's reset ends
   * - the AXI4-Lite slave accepts after ``axi_rst_n`` rises
     - from the 6th ``axi_clk`` edge on, at the latest

A transfer at an edge before the first that samples its ready signal at 0 is
accepted, and the concurrent cases above say what becomes of it.
``s_axi_bvalid`` and ``s_axi_rvalid`` follow the ``axi_rst_n`` pin outside
scan mode. They fall at most 74 ps after the pin at SS (one ``clk`` period
less the AXI4-Lite output budget of 640 ps), a bound that the constraints
hold.

After ``rst_n`` the sequence numbers start again from 0, and every lookup
that was outstanding is dropped. SRAM contents survive both resets, so you
must reload the run bounds after a core reset.

Slice ports
-----------

``ipe_slice`` is hardened once and placed four times. Its ports are internal
to the top and listed for integration and for the slice's own constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and registered synchronous reset from the top
   * - ``req_valid``, ``req_ready``
     - in, out
     - Request handshake
   * - ``req_key[127:0]``, ``req_tag[15:0]``, ``req_seq[7:0]``
     - in
     - Key, tag and sequence number
   * - ``req_hash[31:0]``
     - in
     - bits 7:0 Bloom block index (h1 bits 9:2), bits 31:8 probe positions
       (h2 bits 23:0)
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - Response handshake
   * - ``rsp_seq[7:0]``, ``rsp_tag[15:0]``
     - out
     - Sequence number and tag of the lookup
   * - ``rsp_hit``, ``rsp_nopage``, ``rsp_run[2:0]``, ``rsp_page[7:0]``,
       ``rsp_mask[7:0]``
     - out
     - Result fields, as in the result word
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - Fill handshake
   * - ``fill_addr[11:0]``
     - in
     - bit 11 is bit 13 of the top's fill address, bits 10:0 are its bits 10:0
   * - ``fill_data[63:0]``
     - in
     - Fill word
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - Run-bound write handshake; ``cfg_ready`` is 0 while the slice is in
       reset and 1 otherwise
   * - ``cfg_addr[2:0]``
     - in
     - Run r
   * - ``cfg_data[18:0]``
     - in
     - bits 9:0 base, bits 18:10 count, at most 256 while ``cfg_valid`` is
       1 (in revisions 2 and 3 a refused count of up to 511 can stand here while
       ``cfg_valid`` is 0)
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, in, out
     - Scan enable and the slice's twelve chains
