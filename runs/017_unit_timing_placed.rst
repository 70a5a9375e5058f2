Run 017: the walker, read master, ring writer, dispatcher, merge unit, intake and collars retimed, then placed
============================================================================================================

The worst endpoint groups of run 014 were taken unit by unit. Each change was judged with ``make unit-timing`` at SS without wires and with the full bench at every commit, and the merged RTL (commit a611d60 and the scan stages of commit ec36049) was taken through ``make ci-flow place report`` at 8 threads with timing repair off (``REPAIR_TIMING=0``), as in run 014.

What changed in the RTL:

- walker: the stream reader reads the pool through registered one-hot picks (four copies by lane), the descriptor beat is decoded and registered before the pool write, the oldest-batch searches moved a stage earlier, and line slots are released as the reader leaves them
- read master: each tracker keeps its ID, head and tail flags and a predecessor pointer, so the beat lookup is one compare per tracker
- ring writer: retires wait in a six-entry record buffer whose ready comes from its count, the element address is summed over two stages, queue selects are one-hot
- dispatcher: the mapping pipeline advances on a registered skid-empty flag, and the result base is summed in two halves
- merge unit, intake, session table: the oldest retire record, the batch room, the queue enables and the per-bank session check start at registers
- memory collars: each collar registers the BIST bus beside its macro, so the select from the BIST controller ends at ten flops, which synthesis keeps apart

.. list-table::
   :header-rows: 1

   * - figure
     - run 014
     - this run
   * - mapped cells (flat), flops
     - 299,903, 76,954
     - 285,893, 78,933
   * - die, starting utilization
     - 497.8 x 253.8 um, 53.09%
     - 497.4 x 253.8 um, 53.04%
   * - placed cells, utilization
     - 344,564, 57.42%
     - 320,180, 56.64%
   * - func setup at SS (WNS, TNS, failing endpoints)
     - -614.5 ps, -2,210 ns, 16,358
     - -190.9 ps, -105.9 ns, 2,776
   * - capture setup at SS
     - -942.5 ps
     - -190.9 ps, 2,676 endpoints
   * - mbist and jtag setup at SS
     - -614.5 and -942.5 ps
     - -190.9 ps, 2,780 endpoints
   * - shift setup at SS
     - +700.8 ps
     - +756.5 ps
   * - hold at FF before the tree (func)
     - -6.6 ps, 31 endpoints
     - -6.0 ps, 4 endpoints
   * - scan chains
     - 24 of 3,206 and 3,207
     - 24 of 3,288 and 3,289, one lockup latch
   * - cycles_per_request (test=workload)
     - 4.903
     - 4.857
   * - header_to_command_cycles (test=latency)
     - 10
     - 11
   * - mutants, all modules and control logic
     - 29 of 30, 15 of 20
     - 28 of 30, 15 of 20 (both bars met)
   * - coverage, lines and branches
     - 99.2%, 98.7%
     - 99.2%, 98.8%

.. code-block:: text

   func     setup WNS   -190.9 ps TNS   -105941.3 ps   2776 endpoints (SS)  hold WNS    -6.0 ps TNS     -12.1 ps      4 endpoints (FF)
   capture  setup WNS   -190.9 ps TNS   -104947.5 ps   2676 endpoints (SS)
   shift    setup WNS    756.5 ps TNS         0.0 ps      0 endpoints (SS)  held gates 44307

   Startpoint: u_ntf/pick_hot[..]_reg
   Endpoint: u_ntf/form_pending[..]_reg
                            -190.9   slack (VIOLATED)

The worst groups left are the intake's pick into the pending count (-191 ps), the merge unit's free-list head (-184 ps, from a flop whose name synthesis lost), the walker's allocation head and next-line registers (-171 to -120 ps), the holder's line checks, and the cipher command buffer's output registers behind ``eng_cipher_ready`` (-117 ps).

The walk record now reaches the dispatcher one cycle after the header, so the header-to-command time rose from 10 to 11 cycles, within the bound of 12. The rate moved from 4.903 to 4.857. With the walker's timing changes in, the binding resource of the rate was found to be the pool's 30 line slots rather than the walk contexts: a slot keeps its whole line until every walk using it has streamed, and reserving walk contexts later made no difference (4.837). Earlier slot release gave the gain.

Four bench cases were added for surviving mutants (high descriptor address bits, scattered batches after a core reset with tables off a line boundary, queue-context rewrites right after a batch). On the merged RTL the mutant check passes with survivors 4 and 20 (collar flags, which the RTL bench cannot reach because it plants no bad memory cell), 100, 101 and 104 (walker: a one-cycle window of the range requester, a per-slot read count, a walk state's reset value), 105 (the merge unit's same-queue tail bypass, which only launches in consecutive cycles reach) and 107 (a digest flag that only requests refused with ERR reach). The control figure of 15 of 20 counts mutant 96 of the previous draw as caught only through the bench's own wait limit on the scattered case.

Electrical repair in global placement
-------------------------------------

The Vt mix of the placed design showed a fault of the flow, not of the RTL:

.. code-block:: text

   floorplan.odb   cells 285883: RVT 81181, LVT 204702, SLVT 0
   gpl.odb         cells 314603: RVT 284815, LVT 29788, SLVT 0

Synthesis maps the logic to LVT and the flops to RVT. The electrical repair of the global placement stage resized about 175,000 LVT gates to their RVT twins, which have the same area and are slower, so the placed figures of runs 006 and 014 (305,135 and 302,321 RVT cells placed) and of this run were taken with mostly RVT logic. Commit d52edd6 bars RVT logic cells from repair before the clock tree. The placement with that fix is run 018.

The layout picture of the README is this placement. Not run here: timing repair, the clock tree on this RTL, routing.
