Run 008: CI on clean checkouts
==============================

The steps of ``make ci`` on clean clones of main with an empty HOME and the locked limits beside them: the flow part on commit af759e4 (the final RTL), the sign-off and four-state parts on the final bench.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - sign-off lock, design, bench, mutants (``-j 4``)
     - 75 s bench, 467 s mutants
     - SIGNOFF PARTIAL, open: mutants (25 of 30, listed)
   * - four-state check and its bad case
     - about 4 minutes
     - both pass; the bad copy fails on csr_bvalid as it must
   * - synthesis
     - 520 s
     -
   * - floorplan, power grid, scan swap
     - 28 s, 346 s, 16 s
     -
   * - timing-driven global placement
     - 2,311 s
     - final placement area 60,555 um2
   * - floorplan check and its bad case
     - about 1 minute
     - utilization 53.36%, 1,888 north pins in order, 205 west pins; the bad case fails on every planted fault
   * - ``signoff run --early`` on gpl.odb
     - 445 s
     - SIGNOFF PARTIAL: lock, placement (taps), exceptions, constrained and sdc pass

The whole CI takes about 76 minutes at 8 threads, inside the 180-minute limit but well over the 20 minutes aimed at; global placement of the 350,000-cell design is most of it. An earlier clean run (commit 7a1a952 era) failed two steps, the four-state bad case (its make target read run.sh's verdict backwards) and the early sdc check (port budgets, drivers and loads missing from the limits); both were fixed before this run.

``make model`` (outside CI) passes: the message model in three fault runs (6,362,248, 2,209,616 and 3,644,089 states, 27, 10 and 15 s) and the pipeline model (1,216,955 states, 29 s).
