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

``tests/formal/top_copies.sby`` proves each copy equal to its original in
every cycle after the first core reset, on the top with the slices and the
reorder banks as black boxes.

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
