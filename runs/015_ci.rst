Run 015: CI on clean checkouts
==============================

``.ci/run`` (``make ci``) on clean clones of main with an empty HOME and the locked limits beside them, at the thread counts of the Makefile. Three clones were run while the work went on, since each takes over an hour.

.. list-table::
   :header-rows: 1

   * - clone
     - commit
     - step
     - time
     - result
   * - 1
     - d21ae98
     - function (lock, design, bench, mutants)
     - 405 s
     - fail: control-logic mutants 12 of 20 (at least 14), before the bench cases of commit ab1ae10
   * - 1
     - d21ae98
     - fourstate, fourstate_bad
     - 134 s, 131 s
     - pass
   * - 1
     - d21ae98
     - flow (synthesis to stitching, floorplan, chain and cell checks with their bad cases, early sign-off)
     - 3,362 s
     - pass: utilization 53.33%, 1,888 north pins in order, 24 chains, SIGNOFF PARTIAL with lock, placement taps, sdc, constrained and exceptions passing
   * - 2
     - ab1ae10
     - function with coverage
     - about 12 minutes
     - SIGNOFF PARTIAL: lock, design, bench, coverage, mutants pass
   * - 3
     - 4eda46f
     - function with coverage, fourstate, fourstate_bad
     - 455 s, 168 s, 200 s
     - pass
   * - 3
     - 4eda46f
     - flow
     - 3410 s
     - pass: utilization 53.33%, 24 chains (chain check passes), every bad case rejected, SIGNOFF PARTIAL on gpl.odb; the whole CI ends with "ci: 4 passed, 0 failed"

Commits after 4eda46f change only the run records, the README, the specification and signoff/pending, whose rows name no check that the function step runs.

The whole CI takes about 75 minutes at 8 threads, inside the 180-minute limit and far over the 20 aimed at; global placement of the 300,000-cell design is 35 minutes of it.
