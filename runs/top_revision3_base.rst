First layout of revision 3 (slice 15, top 63)
=============================================

Release 3.0 starts by building revision 3 into ``rtl/``: the result register
takes ``older`` beside the result fields, and ``ID`` reads 0x1FE0_0003. Both
levels were laid out from that RTL with the flow of release 2.0 and nothing
else changed, on 4 threads, at commit 534e45e. The run shows what the fold
alone does to the layouts before any power change.

Slice 15
--------

The slice's RTL does not read ``ID``, and its synthesized netlist is byte for
byte that of release 2.0. The flow rebuilt the slice from it, and its
``6_final.def`` equals slice 14's bit for bit, so every slice figure of
release 2.0 stands.

Top 63
------

The top's netlist grows from 29,814 to 29,874 cells. Placement starts from a
netlist whose cell order differs, so the whole top moves, not only the result
register. The global route leaves 2 gcell edges one track over their adjusted
capacity (release 2.0: 4). The sign-off command's slack check on the routed
top (``--only slack``) gives:

::

   fail setup/func/SS: -0.004071 ns (at least 0), fill_data[33] to u_fill_router.u_port_stage.out_data_q[33]$_DFFE_PP_/D; 16 of 17175 endpoints miss, by 0.0339 ns in all
   figures: period_ns=0.714 setup_slack_ns=-0.004071 hold_slack_ns=0.006291

Every failing endpoint is a data bit of the fill port stage. The worst path
in the flow's own report (bit 50, -5.8 ps) runs from the port through the
input buffer, one hold buffer, the stage's two AO22 gates and two more hold
buffers, which together take 89 ps at SS:

::

   390.0  903.4 v input external delay
    35.2  943.2 v input260/Y (BUFx2_ASAP7_75t_R)
    31.6  974.9 v hold18115/Y (BUFx2_ASAP7_75t_R)
    54.0 1028.9 v _41126_/Y (AO22x1_ASAP7_75t_R)
    37.0 1065.9 v _41127_/Y (AO22x1_ASAP7_75t_L)
    29.8 1095.6 v hold14241/Y (BUFx2_ASAP7_75t_R)
    28.3 1124.0 v hold14242/Y (BUFx2_ASAP7_75t_R)
   443.6 1157.6   clock network delay (propagated)
          -5.8   slack (VIOLATED)

The input delay refers to a clock arrival of 513.4 ps at SS and 282.9 ps at
FF, while the port stage's clock arrives at 443.6 ps and 325.1 ps. The stage
is 70 ps early at SS and 42 ps late at FF, so the same bits need time at SS
and delay cells at FF. The same path has +25.3 ps of hold at FF.

The top's timing ECO found the same bits (-4.8 ps before it). Its repair
reached +20.8 ps on setup in its own estimate, then could not mend the hold of
``spare_c26_flop/SI`` (-88.8 ps in the ECO's view before the repair, as in
release 2.0's ECO, where it was -95.0 ps), and laypnr took the whole repair
back because, timed in full, it ended at -4.9 ps, worse than it began. Release
2.0's repair was kept because its end was better than its start. The router
also left one M4 spacing marker on ``net7584`` at the west edge of
``u_slice0``, where release 2.0 had none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 62 (release 2.0)
     - Top 63
   * - Netlist cells
     - 29,814
     - 29,874
   * - Setup at SS (sign-off)
     - +7.6 ps
     - -4.1 ps, 16 endpoints, -33.9 ps in all
   * - Hold (sign-off, worse of SS and FF)
     - +4.7 ps
     - +6.3 ps
   * - Global route edges over adjusted capacity
     - 4
     - 2
   * - Router markers
     - 0
     - 1

Both misses stand in ``tb/pending``. The fill port stage is the port stage
that the power plan keeps ungated at the registers' mean, with its input hold
at FF and port skew checked before and after the clock changes, and the top is
laid out anew with them, so the misses are closed on that layout rather than
on this one. The other checks of CI passed on it: the floorplan and spare
checks, the early sign-off of both levels and the equivalence of both final
netlists with the RTL, and ``make views`` and ``make test-views`` passed on
both levels.

Whole sign-off
--------------

``make signoff`` then ran on the same build at commit 1d2fb60 (its layouts
were rebuilt and equal CI's bit for bit). The slice gave SIGNOFF OPEN, with 28
checks passed and only its power goal open. The top gave SIGNOFF FAIL, with
25 checks passed:

::

   OPEN  slack        35 of 36 items passed, 130 s
   FAIL  routing      5 of 6 items passed, 684 s
           fail pending/*: nothing fails under the pending row ipe_top:routing: remove the row
   PASS  drc          3 of 3 items passed, 1456 s
           note: the deck ran on 390 of the die's 1950 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        5 of 7 items passed, 0 s
           fail power_mw: 466.75 (at most 335)
           fail top_cells_power_mw: 33.347 (at most 26)
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): top_cells_power_mw

The sign-off's routing check does not count the router's marker, so its row
had to go, and the flow gate now takes the marker under the project's own row
``ipe_top_router_markers``. With the row moved, the routing check passed
when run alone (``--only routing``, 5 of 5 items). The new goal figure ``top_cells_power_mw`` is not
in ``runs/signoff.csv``, which keeps release 2.0's signed-off figures until
release 3.0 records its own, and it is listed in ``tb/pending``. Power is
103.26 mW a slice, as in release 2.0, 466.75 mW for the block and 33.35 mW in
the top's own cells (release 2.0: 466.62 mW and 33.22 mW). Run alone
(``--only power,goals``), the top's power check counts its own cells and the
reorder banks (53.72 mW) but not the slices, which it takes from the slice's
whole run, so the block's figure comes from the whole sign-off.

The top's failing sign-off stopped ``make signoff`` before the project's own
checks, so they were run by hand on the same build afterwards. The four-state
reset check, the scan shift of all 56 chains (12,911 bits compared), the cell
list, the SLVT share, the counts, the clock tree report (12 sessions), the
floorplan checks, the spare check and the spare flops' clock power passed.
Flat timing of the top with its slices fails on the same fill port bits:

::

   corner mode     setup ps  failing   hold ps  failing    time  result
   SS     func       -5.800       26    26.907        0    28 s  FAIL
   SS     shift    4785.028        0    23.028        0     9 s  met
   FF     func      132.954        0     9.479        0    33 s  met
   FF     shift    4882.365        0     9.480        0    11 s  met

The miss stands in ``tb/pending`` under ``flat_timing``.
