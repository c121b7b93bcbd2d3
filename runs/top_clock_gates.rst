Top clock gates
===============

The top's own cells drew 33.35 mW in the sign-off power check of top 63, over
the whole ``workload`` run (19,021.7 ns, TT, mode ``func``), against a goal of
at most 26 mW. The top's flops took 14.76 mW of it. Of its 7,976 flops only
the 188 of the reorder output queue stood behind a clock gate, although most
of the rest load a new word in a small share of the cycles. The run holds
14,000 lookups and 11,849 fills in about 26,600 core cycles, so each slice's
request path carries a lookup in about one cycle of eight.

.. list-table:: Flop power of the gated units in top 63
   :header-rows: 1

   * - Unit
     - Flops
     - Power (mW)
   * - dispatch queues (``u_dispatch``)
     - 2,240
     - 4.11
   * - request spine (``g_spine[*].u_request_first``, ``u_request_second``)
     - 2,968
     - 5.88
   * - run bounds (``u_run_bounds``), written only over AXI4-Lite
     - 692
     - 1.18

The clock tree took a further 8.34 mW, 5.5 mW of it in the leaf buffers,
which stop with their gate.

Gates
-----

Each gate is an ``ipe_clock_gate`` with its test enable on ``scan_en``. Its
enable is formed from registers that stand in the gated stage's own region
of the floorplan, so no valid that crosses the die and no combinational
grant of the reorder buffer reaches a gate. The data registers keep their
wide functional enables, and the gate only stops the clock in cycles where
the enable would load nothing that is ever passed on. The lookup input stage
and the fill port stage stay ungated.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flops each
     - Enable
     - Enable registers stand in
   * - dispatch queue s, slot d
     - 12
     - 184 (``entry_q[s][d]``)
     - ``valid_copy_q[s] & write_slot_q[s][d]``
     - the queue's own place: north band for slices 0 and 1, region
       ``dispatch_south`` of the west band for slices 2 and 3
   * - first request stage, output word
     - 4
     - 184 (``out_data_q``)
     - ``skid_valid_q | in_valid``, with ``in_valid`` the queue's
       ``count_q != 0``
     - the stage's band: north band, or region ``through2`` and
       ``through3`` of the west band, with the queue in the same band
   * - first request stage, skid word
     - 4
     - 184 (``skid_data_q``)
     - ``in_valid & out_valid_q & in_ready_q``
     - as above
   * - second request stage, output word
     - 4
     - 184 (``out_data_q``)
     - ``skid_valid_q | valid_copy_q``
     - the region at the slice's pins
   * - second request stage, skid word
     - 4
     - 184 (``skid_data_q``)
     - ``valid_copy_q & out_valid_q & in_ready_q``
     - the region at the slice's pins
   * - run bounds
     - 1
     - 632 (``bounds_q``, ``cfg_data_q``, ``index_q``)
     - in reset, or ``state_q`` is ``MERGE`` or ``ISSUE``
     - region ``run_bounds`` of the west band

Three kinds of register are copies of a register in another band, kept in the
gated module so that the gate reads a local flop:

- ``u_dispatch.valid_copy_q[s]`` takes ``accept`` under the north reset, as
  ``u_hash.valid_q`` does, so it equals ``hashed_valid`` in every cycle.
- ``valid_copy_q`` of a second request stage follows the first stage's
  ``out_valid_q``. The first stage passes on what it would load there (its
  skid bit, or a word taken at its input), and the copy loads it whenever its
  own ``in_ready_q`` or its clear state frees the first stage's output, as
  the first stage does. Both stages reset from a one-stage copy of the core
  reset, so the copy equals ``out_valid_q`` in every cycle.
- ``u_run_bounds.u_reset_copy`` is a one-stage reset register of the core
  reset like ``u_south_reset``, which resets the unit, and gives the gate its
  reset term.

``make prove-copies`` proves each copy equal to its original in every cycle
after the core reset, by temporal induction on the top with the slices and
the reorder banks as black boxes.

Timing estimate
---------------

The estimate was made before the RTL from the routed top 63 (its
``6_final.v`` and ``6_final.spef``), timed read-only at SS (0.63 V, 100 C)
with the 5% derate, and from the slow Liberty of ``ICGx2_ASAP7_75t_R``.

The core registers' clock arrives at 513.6 ps on average (late, 7,916
registers). The four gates of the reorder output queue show how a gate sits
in the tree. Each gate's tap feeds the gate's ``CLK`` at 440.5 to 454.2 ps,
about 60 ps ahead of the mean, the gate adds 30 ps, one leaf buffer follows,
and its 47 flops arrive at 515.1 to 519.3 ps. The tree step delays every
group to the latest one, so a gated group ends within a few picoseconds of
the mean like any other. The gate's setup at SS is 58 to 71 ps for slews of
5 to 40 ps (67.4 ps on the reorder gate's path), against 16 to 34 ps for a
flop. Its own enable path, ``pending_q`` through a NOR2 to ``ENA``, arrives at
697.6 ps against a required 1,045.6 ps (+348.0 ps), with +148.8 ps of hold.

A gate over 184 flops has a deeper tree than one over 47 (two or three
levels), so its ``CLK`` is taken 100 ps ahead of the mean, and the gate over
632 flops 120 ps ahead. At the same derates the required time at ``ENA``
is then about 1,010 ps and 992 ps. The arrivals below come from the existing
paths of top 63 that start at the same registers.

.. list-table:: Setup at SS, estimated before the RTL (ps)
   :header-rows: 1

   * - Path
     - Arrival
     - Required
     - Slack
   * - dispatch slot enable (local copy and slot flop, AND2)
     - 700
     - 1,010
     - +310
   * - first stage enables, north (``count_q`` to the stage, 798 in top 63)
     - 835
     - 1,010
     - +175
   * - first stage enables, south (``count_q`` 210 um down the west band, 857)
     - 892
     - 1,010
     - +118
   * - second stage enables (local copy, OR2 or AND3)
     - 700
     - 1,010
     - +310
   * - run bounds enable (``state_q`` and the reset copy)
     - 710
     - 992
     - +282
   * - ``valid_copy_q`` of the second stage, D, slice 3 (260 um from ``through3``)
     - 1,085
     - 1,134
     - +49
   * - the same, slice 2 and the north slices (60 to 100 um)
     - 995
     - 1,134
     - +139
   * - ``valid_copy_q`` of a south queue, D (``accept``, 875.6, then 170 um)
     - 965
     - 1,126
     - +161
   * - ``u_reset_copy``, D (as ``u_south_reset``, 696.8)
     - 700
     - 1,130
     - +430

Hold at the gates is not at risk, because each gate's clock arrives 60 to
120 ps ahead of the registers that launch its enable. The tightest path is
the second stage's copy of slice 3, which adds one AO21 to the path that
already runs from the queue through the first stage and along the south
band.

Results
-------

The figures below come from commit fd10f0e, which holds all 29 gates. The
layout was built from it with ``make layouts`` on 4 threads, and the slice,
whose RTL is unchanged, was rebuilt with it.

Function
~~~~~~~~

Every run of the locked testbench passes on the gated RTL (``signoff run
--only lock,design,bench``, 16 of 16 items), with 1,000 lookups per 1,000
cycles, a latency of 55 cycles and a search step of 4 cycles, as before. The
runs also passed after each of the three RTL commits on its own. The mutants
check catches all it draws:

::

   PASS  mutants      5 of 5 items passed, 392 s
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Two of the drawn mutants sit in the new logic and are caught: a slot gate's
enable held at 0 by its copy (``u_dispatch.g_queue[0].g_slot[2]``), and the
clock input of a first-stage gate held at 0. No mutant survived.

The coverage check (``--only coverage``) passes with all 547 lines and 235
of 237 branches covered. The two branches left are older ones, in the AXI4-Lite
slave and in the run bounds' wait for a slice.

``make prove-copies`` passes for all nine copies in 15 s. Its induction fails,
as it must, when a copy is paired with the wrong register.

Synthesis and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps every instantiated gate as an ``ICGx2_ASAP7_75t_R`` and every
copy register under its RTL name. Both the synthesized netlist and the final
netlist of the layout are proved equal to the RTL by the equivalence check
(``make equiv-top``, ``make equiv-final-top``, exit 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 63
     - Gated top
   * - Netlist cells
     - 29,874
     - 30,084
   * - Registers
     - 7,924
     - 7,933
   * - Clock gates
     - 4
     - 33
   * - Cell area (um2, synthesis)
     - 5,081.5
     - 5,084.3

Timing on the layout
~~~~~~~~~~~~~~~~~~~~

The sign-off command's slack check (``--only slack``) passes every timing item
of both modes at SS, TT and FF:

::

   pass setup/func/SS | 0.00344 ns (at least 0), fill_data[58] to u_fill_router.u_port_stage.out_data_q[58]$_DFFE_PP_/D
   pass hold/shift/FF | 0.00306 ns (at least 0), fill_data[1] to u_fill_router.u_port_stage.skid_data_q[1]$_DFFE_PP_/D
   fail pending/* | nothing fails under the pending row ipe_top:slack: remove the row

The fill port stage, which missed setup by 4.1 ps in top 63, now meets it by
3.4 ps, so the pending row ``ipe_top:slack`` no longer matches a failure and
must be removed from the pending list. The router left no marker, so the
project's row ``ipe_top_router_markers`` has nothing under it either, and the
global route left 3 gcell edges over their adjusted capacity (top 63: 1
marker, 2 edges).

The table compares the estimate with the routed layout, timed read-only as
the estimate was (SS, 5% derate, the flow's extracted parasitics). Setup at a
gate is its clock gating check at ``ENA``.

.. list-table:: Routed slack at SS (ps)
   :header-rows: 1

   * - Path
     - Estimate
     - Routed, worst
     - Hold at SS, worst
   * - dispatch slot enables
     - +310
     - +302.2
     - +160.4
   * - first stage enables, north
     - +175
     - +135.8
     - +204.0
   * - first stage enables, south
     - +118
     - +90.5
     - +187.6
   * - second stage enables
     - +310
     - +156.3
     - +197.0
   * - run bounds enable
     - +282
     - +162.2
     - +198.0
   * - second stage copy, slice 3
     - +49
     - +71.9
     - +115.7
   * - second stage copies, slices 0 to 2
     - +139
     - +69.6 (slice 2)
     - +113.8
   * - dispatch copies, south
     - +161
     - +38.1
     - +132.3
   * - dispatch copies, north
     - +163
     - +88.6
     - +96.4
   * - run bounds reset copy
     - +430
     - +373.5
     - +115.8

The worst path through a new gate is the skid gate of slice 2's first stage
(+90.5 ps), from the stage's ``in_ready_q`` through the queue's valid term to
``ENA``. The south dispatch copies come out 123 ps below the estimate because
hold repair put two buffers (70 ps) on ``accept`` for the lookup port's
zero input delay at FF, and the long wire to the west band leaves a slow slew
at the copy.

Each gated group arrives with the others. The registers' mean clock arrival
is 562.3 ps at SS (late), and the gated groups' means lie between 549.1 and
572.8 ps. The gates take their clock 85 to 160 ps ahead of their registers.
The mean arrival rose by 48.7 ps (top 63: 513.6 ps), and the delay cells
before the taps grew from 217 to 654. The slices still set the tree step's
target (1 to 8 delay cells before their taps, against 0 to 6 in top 63), but
the target rose from 463.9 to 511.6 ps at SS on the placement estimate. The
trunk now feeds 48 taps where it fed 19, and its buffers carry the new taps'
branches and delay chains, which is the likely cause. It was not traced
further.

The sign-off command's clocks check (``--only clocks``) passes all 13 items.
Port skew at SS is 12.3 ps against 35.7 ps, and the clock slew at TT is
27.4 ps against 60 ps. The dispatch copies now count as port registers,
since they take ``accept`` from the lookup port, and stand 12.1 ps from the
mean at FF.

Project checks
~~~~~~~~~~~~~~

On the final netlists of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check, RTL and netlists
     - pass, no control output unknown in 1,779 cycles after reset
   * - SLVT share at the top
     - 13.82% (limit 32%)
   * - scan chains and shift simulation
     - pass, 56 chains, 12,958 bits compared, after the fix below
   * - flat timing with the slices
     - SS ``func`` -1.9 ps on one endpoint, the rest met
   * - clock tree report
     - fail, top skew 32.0 to 37.4 ps against 30 ps

The scan chain check first reported 831 flops on no chain. Timing repair had
put a ``CKINVDCx20`` on the path between two flops of the chain on
``scan_in[6]``, and the check followed only cells named ``INV``. The check
now follows ``CKINV`` cells too (commit 24fa48d), and its own tests of a
broken chain and a missing scan enable still fail as they must.

Power
~~~~~

The sign-off command's power check on the layout (``--only power,goals``)
gives:

::

   PASS  power        4 of 4 items passed, 379 s
   figures: power_mw=42.45 top_cells_power_mw=22.079

The goal ``top_cells_power_mw`` of at most 26 mW is met. The goals check of
that run stops on the figures that only other checks measure (throughput,
latency, search step, die area), as ``--only`` leaves them out. Split by the
power check's instance list:

.. list-table:: Power over the whole workload run, TT (mW)
   :header-rows: 1

   * - Part
     - Top 63
     - Gated top
   * - flops of the dispatch queues
     - 4.11
     - 1.29
   * - flops of the request spine
     - 5.88
     - 0.74
   * - flops of the run bounds
     - 1.18
     - 0.11
   * - all flops of the top
     - 14.76
     - 5.71
   * - clock tree, clock gates included
     - 8.34
     - 7.57
   * - leaf buffers
     - 5.5
     - 2.77
   * - delay cells before the taps
     - not split
     - 2.78
   * - combinational cells
     - 10.12
     - 8.80
   * - top's own cells (goal figure)
     - 33.35
     - 22.08

The flops of the gated units fell by 9.03 mW and the leaf buffers by 2.7 mW.
The extra delay cells, at about 4 uW each, cost about 1.8 mW of that back.

Open items
----------

- The tree step's target rose by 47.7 ps at SS, so every group takes more
  delay cells: 437 more than top 63, 2.78 mW in all, and 48.7 ps more
  insertion at SS. Taking the new taps' load off the trunk, for example by
  feeding each gate from the tap of the region it stands in, would give part
  of it back. It was not tried.
- The pending rows ``ipe_top:slack`` and ``ipe_top_router_markers`` must go,
  since nothing fails under them on the gated layout. They were left in
  place here.
- The reorder banks' write and read clocks stay ungated. Their power counts
  as a fixed 2.5 mW a bank, which the goal figure leaves out, and their
  enables are formed combinationally from the response valids and the 256
  valid bits, late in the cycle.
- The project's clock tree report fails on the gated layout. The core
  clock's skew over the top's registers is 32.0 ps at SS, 34.2 ps at TT and
  37.4 ps at FF, above the 30 ps that the report allows (top 59: 23.8, 22.5
  and 26.6 ps). The earliest registers are gated ones (the first request
  stage of slice 1 at SS, slot 0 of queue 2 at TT and FF) and the latest sit
  in the south band's west region at every corner:

  ::

     ipe_top   func   SS     core_clk     7918    509.3    524.2    541.3    32.0    30.0    67.3    none  FAIL
     ipe_top   func   FF     core_clk     7918    308.9    324.9    346.3    37.4    30.0    55.5    none  FAIL

  The tree step balances the 48 groups on the placement estimate, and the
  gate's delay scales from SS to FF unlike the trunk and the leaf buffers.
  The skew is not mended here.
- Flat timing of the top with its four slices misses setup at SS in mode
  ``func`` by 1.9 ps on one endpoint, the same fill port bit
  (``fill_data[58]`` to ``u_port_stage.out_data_q[58]``), where top 63 missed
  by 5.8 ps on 26. SS shift and FF in both modes meet. The miss stays under
  the pending row ``flat_timing``.
- Not run on the gated layout: the whole sign-off, and the sign-off checks
  other than slack, clocks and power.
