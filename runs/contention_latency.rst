Result latency under contention
===============================

The plan gave the worst result latency of the hot-bank runs as bounds, from
seeds 1 to 3 of the fence load model, and converted them to the ports by
adding 10 cycles. That offset came from a latency table of 53 cycles for a
lone 9-step search, but the testbench run ``latency`` measures 55 at the ports
(and 18 for a lookup with an empty mask), against 43 in the model. The model
was run again with seeds 1 to 20, and its figures are converted with 12
cycles. They are the worst seen in these runs, not bounds.

Model runs
----------

::

   python3 model/fence_load.py --latency --long-seeds 20 --workers 4 \
       --out build/fence_load_seeds20

Each run lasts 41,000 cycles, and latency is counted over the last 40,000,
from a lookup's offer to the slice to the take of its result. The model takes
the worst of the 20 seeds for each run. The command took 1,815 s on 4 workers.
Lines from its report:

::

   round robin, 41000 cycles counted from cycle 1000, seeds 1 to 20:
     160 fences at base 0: latency 63 (at the ports 73), wait 10, peak 14, 250.0 lookups per 1,000 cycles
     238 fences at base 498: latency 81 (at the ports 91), wait 13, peak 17, 250.0 lookups per 1,000 cycles
     238 fences at base 287: latency 82 (at the ports 92), wait 13, peak 17, 250.0 lookups per 1,000 cycles
     620 pairs above 4 reads: worst latency 84 (at the ports 94) at base 242 with 239 fences, worst wait 14 ...

The report's "at the ports" figures still add 10 cycles, because the model
keeps 53 as the ports' latency of a lone 9-step search
(``PORT_LATENCY_9_STEPS``). The table below adds 12 by hand, and the constant
is not changed in this run.

.. list-table:: Worst result latency in cycles (model, then estimate at the ports) and worst bank wait
   :header-rows: 1

   * - Runs
     - Seeds 1 to 3, offset 10 (before)
     - Seeds 1 to 20, offset 12
   * - 160 fences at base 0, round robin
     - 61, 71, wait 9
     - 63, 75, wait 10
   * - 238 fences at base 498, round robin
     - 76, 86, wait 12
     - 81, 93, wait 13
   * - 238 fences at base 287 or 799, round robin
     - 76, 86, wait 11
     - 82, 94, wait 13
   * - 620 pairs above 4, round robin
     - 81, 91, wait 14
     - 84, 96, wait 14
   * - 160 fences at base 0, fixed priority
     - 171, 181, wait 84
     - 256, 268, wait 127
   * - 238 fences at base 498, fixed priority
     - 985, 995, wait 923
     - 1,145, 1,157, wait 1,088
   * - 238 fences at base 287 or 799, fixed priority
     - 1,058, 1,068, wait 1,003
     - 1,058, 1,070, wait 1,003
   * - 620 pairs above 4, fixed priority
     - 1,058, 1,068, wait 1,003
     - 1,220, 1,232, wait 1,088

Every figure but the fixed priority's at base 287 or 799 grew with the
seeds, so the worst depends on the outcomes drawn and no run gives a limit.

Testbench runs
--------------

The testbench runs ``latency`` and ``workload`` were run on the RTL in the
simulator, to check the offset and the workload's hot-bank phases. The
workload's keys take the gaps of each run in turn, for which the model gives
52 to 54 cycles with the round robin (64 to 66 at the ports).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``latency``
     - 18 cycles with an empty mask, 23 for 1 step, 55 for 9 steps, in every
       slice
   * - ``workload``, 160 fences at base 0
     - worst 64 cycles, limit 71
   * - ``workload``, 238 fences at base 498, 287 and 799
     - worst 68, 67 and 67 cycles, limit 86

Not run: a port-level run with random outcomes like the model's, which the
testbench does not hold, so the port figures of the first table stay
estimates.
