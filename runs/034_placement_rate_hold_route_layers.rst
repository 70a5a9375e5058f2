Run 034: the rate with tables off their lines, hold at the control-port crossings, and the route's layer reserves
===============================================================================================================

The workload test now places its descriptor tables and rings off their 64-byte lines, and the walker is changed in three commits to read fewer lines twice at such placements. Run 033's clock-tree database was taken again through the hold stage and global route with two flow changes, and the detailed router's first iteration was started on the result to see what the layer reserves change. The new RTL has not been laid out.

Rate with tables and rings off their lines
------------------------------------------

Commit f0cb990 places queue q's descriptor table 16 * (q % 4) bytes into its 4 KB page, its available ring 4 * (q / 4) + 2 * (q % 2) bytes past the boundary 8 KB above and its used ring 4 * ((q + q / 4) % 16) bytes past the boundary 16 KB above, so that every table offset meets 16 offsets of each ring in both windows. On the RTL of commit 2f5ff15 ``test=workload`` then read 4.036 in its first window and 4.106 in its continued one (3.986 and 3.986 with page-aligned rings).

Three walker changes followed, each measured in scratch copies of the bench that place the table 0, 16, 32 or 48 bytes into its line or step it with the queue, with six ring placements each, from reset with the running index at 168, and over three windows (83 windows in all):

.. list-table::
   :header-rows: 1

   * - RTL
     - change
     - windows over 4.0
     - worst
     - test=workload
   * - 2f5ff15
     - none
     - not counted
     - 4.151
     - 4.036 / 4.106
   * - 98c7a65
     - a range starts at its lowest head's true line when the table offset carries into the line number
     - 40
     - 4.092
     - 3.995 / 4.075
   * - 8bbc9a4
     - a range ends on the line after its highest head, one more when that head is its line's last entry
     - 12
     - 4.043
     - 4.025 / 3.980
   * - 068be57
     - the line-read credit's pool term is twice the free pool lines plus 4, in place of the free lines plus 8
     - 10
     - 4.039
     - 3.974 / 3.991

Lines read twice between batches of a queue fell from 0.20 to 0.10 a request, and the read port now carries 89 to 93% of the cycles. The windows still over 4.0 (the table 32 bytes in with the available ring at 14 or 30 to 42 bytes, 48 bytes in with it at 0 or 62, ring offsets that step with the queue, and the table stepping with the queue) each have one to three walks that the pool refused, which read their lines alone while the later headers of their queue waited. The specification, Known weaknesses, lists them. The credit's constant is a heuristic: two lines more or fewer at every pool level gave 25 and 70 windows over 4.0. Six windows that read under 4.0 on commit 98c7a65 read over it on 068be57 (up to 4.039), and the cases with the table on a line are up to 0.007 worse in their worst window. The range-end flag is cleared by any head in its line's last entry, not only one on the highest line, so some ranges take the second line where they need not.

Sign-off's function checks on a clean clone of commit 6003e61 with an empty HOME (``--only lock,design,bench,coverage -j 3``): bench 17 of 17 (workload 3.974 and 3.991, header to command 10 cycles, rtl_simulation_s 38.5 beside the detailed router), coverage 99.27% of lines (4,232 of 4,263) and 98.83% of branches (1,692 of 1,712). ``make fourstate`` passed on commit 068be57, and the walker alone meets 1.0 GHz at SS without wires (+85.3 ps, 43,616 flops, 31 more than commit 2f5ff15).

Hold at the control-port crossings
----------------------------------

Run 033's hold stage left 619 pins without delay cells. Two causes were found and mended:

- The flow's repair mode timed the static ``test_mode`` for setup with a 400 ps budget, and through the control reset's test-mode mux it reached the table request flops at -148.4 ps. Every sign-off mode holds ``test_mode`` by case analysis, so commit 851cbcc gives the repair mode ``set_false_path -setup -from [get_ports test_mode]``.
- With that, the hold stage still left 192 pins, 179 of them ``tbl_req[*]`` (-36.1 ps at FF), whose D pins also take the synchronized control reset with +63.5 ps of setup at SS, too little for a chain that needs about 92 ps there. Commit 25b373a lets the hold fix put such a chain on the nearest load pin of the endpoint's hold path whose worst setup path has room, the crossing's own mux input with about 650 ps. A first try placed chains at their instance's origin, which for a macro pin lies up to 100 um away, and setup fell to -111.9 ps at a session bank's address pin; chains now sit at the pin.

On run 033's ``reorder.odb`` with commit 851cbcc's flow (8 threads, beside other work and a 41 GB swap episode from a scratch analysis), the hold stage took 63 minutes:

.. list-table::
   :header-rows: 1

   * - hold stage
     - run 033
     - run 034
   * - hold cells
     - 16,155
     - 16,949
   * - pins left for setup
     - 619
     - 192
   * - setup at the end (func, SS)
     - -10.91 ps
     - -10.18 ps
   * - hold at the end (func, FF)
     - -76.68 ps
     - -36.10 ps

Two rounds of commit 25b373a's hold fix on that ``hold.odb`` in a scratch session (repair mode): 239 failing pins, 239 chains of 283 cells, 165 of them on the branch, none left; then 20 pins and 20 cells, none left. In func mode hold went from -36.10 to +9.83 ps at FF and setup stayed at -10.18 ps (placement estimate). The hold stage has not been run again with commit 25b373a.

Layer reserves at global route
------------------------------

Run 033's global routes put 1.43 M of their 6.37 M demand on M2 and 2.15 M on M3, the layers that the cells' pin access crowds, while M5 to M7 carried 21%, 21% and 3% of their tracks, and run 020's first router iteration left two thirds of its markers on M2 and M3. ``global_route`` alone on run 033's ``hold.odb`` with other reserves:

.. list-table::
   :header-rows: 1

   * - M2 / M3 / M4 / M5-M7
     - rounds
     - M2 demand
     - M3 demand
     - overflow
     - wire
   * - 0.25 / 0.25 / 0.25 / 0.10 (run 033)
     - 2
     - 1.43 M
     - 2.15 M
     - 0
     - 4.46 m
   * - 0.50 / 0.40 / 0.25 / 0.10
     - 2
     - 0.98 M
     - 1.71 M
     - 76, in the notification unit's clock-gate cluster
     - 4.52 m
   * - 0.50 / 0.40 / 0.25 / 0.10
     - 6
     - 1.04 M
     - 1.72 M
     - 0
     - 4.50 m
   * - 0.65 / 0.50 / 0.30 / 0.10
     - 2
     - 0.70 M
     - 1.55 M
     - 55
     - 4.57 m
   * - 0.45 / 0.35 / 0.20 / 0.10
     - 2
     - 1.06 M
     - 1.82 M
     - 0
     - 4.48 m

Commit 188208e takes the last. Placement keeps its 0.25.

The global-route stage on run 034's ``hold.odb`` with these reserves took 40 minutes: no overflow, 35.68% of tracks (M2 55.8%, M3 55.9%, M4 49.2%, M5 26.9%, M6 24.1%, M7 4.4%), 4.49 m, setup -137.18 ps before the repair on the routes and +2.70 ps after it (224 buffers on 198 nets, 455 cells resized in func, 3 in mbist), hold -59.81 ps at FF on the routes' estimate, no antenna violation.

First detailed-route iteration
------------------------------

``openroad flow/detail_route.tcl`` on that ``grt.odb`` at 12 threads under jemalloc, with the rate and CI work beside it. Pin access took 11 min 41 s and track assignment 2 min. The first iteration's progress against run 028's, which started from run 027's routes with the old reserves:

.. list-table::
   :header-rows: 1

   * - tiles done
     - run 028 elapsed
     - run 028 markers
     - run 034 elapsed
     - run 034 markers
     - run 034 router memory (MB)
   * - 20%
     - 0:25:06
     - 23,683
     - 0:12:02
     - 19,899
     - 31,304
   * - 40%
     - 1:07:07
     - 68,317
     - 0:32:48
     - 58,224
     - 14,512
   * - 60%
     - 1:49:28
     - 87,755
     - 0:51:22
     - 75,882
     - 46,369
   * - 70%
     - 2:42:25
     - 104,976
     - 1:19:01
     - 90,213
     - 40,613
   * - 80%
     - 3:00:46
     - 119,709
     - 1:27:04
     - 103,763
     - 28,217

The markers run about 13% under run 028's at each step. After 80% the machine went to 16 GB of swap, and the run was stopped at 1 h 52 min to free the memory for the CI check; no routed database was written. A full detailed route of this size still does not fit beside other work in a working session.

The new RTL, from synthesis
---------------------------

``make scan THREADS=4`` in a work tree of commit 7ef1334 (RTL of commit 068be57) beside the CI check: synthesis in 749 s with 87,411 flops, starting utilization 53.72% (53.75% in run 033), and the power grid and scan swap after it. Global placement was started at 4 threads and stopped at its 289th iteration to leave the machine to the CI check; the later stages were not started.

Not run
-------

The new RTL has not been placed. The CI check on a clean clone of commit c73e476 (RTL of commit 068be57) passed its function step in 2,289 s: mutants 28 of 30 and 16 of 20 in control logic, with 104, whose proof of equivalence has finished in some runs and not in others, among the survivors again. The hold stage with commit 25b373a, the netlist checks of this run's databases, detailed route to the end, the final stage, GDS and the whole sign-off run were not run. No layout picture was made of this run's databases.
