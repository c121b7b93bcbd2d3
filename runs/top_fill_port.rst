Fill port stage setup at the top (tops 64 and 65)
==================================================

The fill port stage (``u_fill_router.u_port_stage``) is a skid stage. Each fill
data and address bit reaches the skid register through the input buffer and the
register's load-enable AO22, and the output register through the skid mux and
its own load-enable AO22. The port's 390 ps input delay counts from the register
nearest the mean clock arrival at each corner.

The top laid out on the gated slices, with the flow as it stood before this
change, missed setup at SS in mode func by 4.1 ps on 11 output register bits
(-20.9 ps in all), and flat timing with its slices missed by 8.9 ps on 27
endpoints. Both runs were made on that layout with the same flow, and their
figures stand in the table below as "before".

Cause
-----

The stage's clock was not early. The sign-off's sink arrivals put it 3.7 ps
after the registers' mean at SS and 3.2 ps after it at FF. The window is
narrower than the budget in the plan, section Clock distribution, for two
other reasons. The derated late and early arrivals of the register nearest the
mean lie about 7% either side of it, 72 ps apart at SS and 42 ps at FF on both
layouts, where the budget took 0.1 L. And the shortest fill path is the skid
register's, with one AO22, not two. At FF that path needs about 30 ps of hold
delay and the output register's path about 17 ps.

The flow's hold repair padded both to its 15 ps margin, at the clock tree step
and again after the global route, whose estimate put the stage about 9 ps later
at FF against the flow's reference than the clock tree step did. It used RVT
buffers, which add about 2.5 ps at SS for each ps at FF. The output register's
path, which has about 95 ps of setup slack at SS without hold delay, ended with
three of them:

::

   before, sign-off, func SS, fill_data[9] to out_data_q[9]
     0.5273 ^ g_spine[0].u_request_second.out_data_q[145]$_DFFE_PP_/CLK (reference)
     0.9173 v input external delay
     0.0347    0.9585 v input278/Y (BUFx2_ASAP7_75t_R)
     0.0434    1.0020 v _41001_/Y (AO22x1_ASAP7_75t_R)
     0.0420    1.0440 v _41002_/Y (AO22x1_ASAP7_75t_R)
     0.0317    1.0757 v hold15992/Y (BUFx2_ASAP7_75t_R)
     0.0283    1.1039 v hold19428/Y (BUFx2_ASAP7_75t_R)
     0.0392    1.1431 v hold15993/Y (BUFx4_ASAP7_75t_R)
     1.1729 ^ u_fill_router.u_port_stage.out_data_q[9]$_DFFE_PP_/CLK
    -0.0041   slack (VIOLATED)

Where the repair pads the net that the two registers of a bit share, the
output register also carries the skid register's longer delay. The first step
tried (see the last section) put two buffers ahead of the input buffer that way.

Fix
---

The stage now has a clock tap of its own, and its delay cells bring it to the
mean of the top's registers at both corners after the other groups are
balanced (486.2 and 290.5 ps against 486.1 and 290.2 ps at the clock tree step).
The clock tree step keeps hold buffers off the shared nets, runs the flow's
repair with the fill port paths held back, and then repairs their hold alone,
with SLVT buffers and a margin of 10 ps (``IPE_FILL_HOLD_MARGIN``). It keeps
those nets and gates until the global route's repair has run, and the global
route step releases them for the timing ECO. The plan, section Clock
distribution, derives the margin.

::

   top 65, sign-off, func FF, fill_data[32] to skid_data_q[32]
     0.2903 ^ g_spine[0].u_request_first.skid_data_q[96]$_DFFE_PP_/CLK (reference)
     0.0133    0.3054 v input240/Y (BUFx2_ASAP7_75t_R)
     0.0141    0.3196 v _47389_/Y (AO22x1_ASAP7_75t_R)
     0.0088    0.3284 v hold18276/Y (BUFx2_ASAP7_75t_SL)
     0.0086    0.3370 v hold18277/Y (BUFx2_ASAP7_75t_SL)
     0.0086    0.3456 v hold18278/Y (BUFx2_ASAP7_75t_SL)
     0.0122    0.3578 v hold18279/Y (BUFx4_ASAP7_75t_SL)
     0.3363 ^ u_fill_router.u_port_stage.skid_data_q[32]$_DFFE_PP_/CLK
     0.0066   slack (MET)

The worst port stage setup end at SS is now ``fill_addr[9]`` to
``out_data_q[73]``, at +24.2 ps. The timing ECO changed its two SLVT hold
buffers to RVT for hold and kept both of its rounds.

.. list-table:: Sign-off slack (``--only slack``) and the project's flat timing, ps
   :header-rows: 1

   * - Figure
     - Before
     - Top 65
   * - Setup, func SS, worst
     - -4.1 (11 ends, -20.9 in all)
     - +12.8 (AXI4-Lite to run bounds)
   * - Setup, func SS, port stage
     - -4.1
     - +24.2
   * - Hold, func FF, port stage
     - +10.2
     - +6.6
   * - Hold, worst of all modes and corners
     - +5.6 (shift FF, reorder buffer)
     - +4.3 (shift FF, port stage)
   * - Flat timing, setup func SS
     - -8.9 (27 ends)
     - +14.8
   * - Flat timing, hold func FF
     - +10.9
     - +10.9
   * - Port stage after the registers' mean, SS / FF
     - 3.7 / 3.2
     - 7.2 / 4.6

Top 65's slack check still fails on one item, because the pending row
``ipe_top:slack`` now lists nothing that fails. The row ``flat_timing`` is
left with nothing either. Both rows have to go from ``tb/pending``, which this
change did not edit. The
electrical and clock checks passed on top 65 (``--only clocks,electrical``, 13
of 13 items each). The fill port stage's registers are the farthest port
registers from the mean, 8.1 ps at SS and 5.5 ps at FF against a limit of
35.7 ps.

What failed or was not checked
------------------------------

- Three steps were judged at the clock tree step, by the router's timer on the
  saved database at one corner, and dropped. The stage on its own tap with
  nothing else changed got two hold buffers ahead of the input buffer, and the
  port's setup at SS read -6.1 ps. With the shared nets kept, two RVT buffers
  stood on the output register's branch (-3.2 ps). Lowering the flow's margin
  to 5 ps for the whole top still left two there (-7.0 ps), because the flow's
  own timing read the port's hold about 10 ps worse than the saved database
  timed at one corner. That difference is not explained.
- Top 64 kept only the nets of the fill port paths, at a margin of 5 ps. The
  global route's repair sized their hold buffers to faster SLVT cells, the
  skid registers missed hold by 18.4 ps at FF (router's timer on an extraction
  of the routed database), and the timing ECO stopped when it tried to pad a
  kept net. Its other figures were not kept.
- The stage is balanced on the placement estimate and stands 7.2 ps after the
  mean at SS and 4.6 ps at FF once routed. That is inside the port skew limit,
  but it is not corrected after routing, and it costs the port its hold margin
  at FF. The top's worst hold is now the port stage's, ``fill_data[32]`` to
  ``skid_data_q[32]`` at +4.3 ps in shift mode at FF (+6.6 ps in mode func).
- Top 65's global route left 15 gcell edges over their adjusted capacity,
  against 2 before, and its detailed route ended without markers. Its
  floorplan, spare and flow gate checks passed, and its routed netlist was
  proved equal to the RTL. The whole sign-off, the early sign-off and the
  project's other checks were not run on it.
- The slice's spare check fails, 8 of 20 engine state registers finding no
  spare flop within 20 um. The slice's routed DEF is the one this work started
  from, bit for bit, so the fault is not this change's.
- The RTL changes in progress at the top (clock gates on the run bounds,
  request spine and dispatch) are not in this layout.
