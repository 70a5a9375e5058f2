Run 014: the pipelined RTL, synthesized and placed
==================================================

The RTL with the pipelined walker, dispatcher, session, extractors, ring writer, merge unit, intake, queue context and read master of runs 009 and 012 (main after commit d21ae98), taken through ``make synth floorplan pdn scan gpl stitch place report`` at 8 threads with timing repair off (``REPAIR_TIMING=0``), as in runs 006 and 011. The bench, mutant and coverage figures are of the same RTL with the bench of commit ab1ae10, on a clean clone.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006 or 011 (before)
     - this run
   * - mapped cells (flat)
     - 303,077
     - 299,903
   * - flops, clock gates
     - 73,288, 786
     - 76,954, 834
   * - die, starting utilization
     - 493.3 x 251.65 um, 53.06%
     - 497.8 x 253.8 um, 53.09%
   * - placed cells, utilization
     - 355,552, 58.03%
     - 344,564, 57.42%
   * - func setup at SS (WNS, TNS, failing endpoints)
     - -1,817 ps, -10,536 ns, about 24,000
     - -614.5 ps, -2,210 ns, 16,358
   * - capture setup at SS
     - -1,594 ps
     - -942.5 ps
   * - mbist setup at SS
     - -1,594 ps
     - -614.5 ps
   * - jtag setup at SS
     - -1,594 ps
     - -942.5 ps
   * - shift setup at SS
     - +581 ps
     - +700.8 ps
   * - hold at FF before any tree (func)
     - -9.1 ps, 96 endpoints
     - -6.6 ps, 31 endpoints
   * - cycles_per_request (test=workload)
     - 4.657
     - 4.903
   * - header_to_command_cycles (test=latency)
     - 9
     - 10
   * - mutants, all modules and control logic
     - 25 of 30, 16 of 20
     - 29 of 30, 15 of 20 (both bars met)
   * - coverage, lines and branches
     - not measured
     - 99.2%, 98.7%

.. code-block:: text

   func     setup WNS   -614.5 ps TNS  -2210250.4 ps  16358 endpoints (SS)  hold WNS    -6.6 ps ...
   shift    setup WNS    700.8 ps TNS         0.0 ps      0 endpoints (SS)  ...  held gates 43803
   capture  setup WNS   -942.5 ps TNS  -3096653.0 ps  16514 endpoints (SS)
   mbist    setup WNS   -614.5 ps TNS  -2512172.4 ps  17272 endpoints (SS)
   jtag     setup WNS   -942.5 ps TNS  -3134874.8 ps  18071 endpoints (SS)

   Startpoint: u_walker/sm_pos[0]_reg
   Endpoint: u_walker/dsc[126]_reg
                            1542.3   data arrival time

The pipelining cut the func miss from 1.8 ns to 0.61 ns and the failing endpoints by a third, for about 3,700 more flops. The design still misses the target of -50 ps by about 560 ps. The worst paths, without timing repair:

- walker, -614 ps: the pool read of the stream reader (``sm_pos`` to ``dsc``), a binary select decoded onto a wide multiplexer, whose select nets are long buffer chains after placement (a NAND2x1 driving 31 fF with a 108 ps slew, then five buffers)
- read master, -434 ps: ``r1_id`` to ``beat``, the two dependent 64-way lookups of run 009
- ring writer, -394 ps: the element address into ``j0_retire``
- capture and jtag, -943 ps: the synchronized BIST select (``u_mbist/u_tap_sync/q``) to the collars of the session banks across the die in one cycle. Only func and mbist hold the select by case analysis, so these two modes time the broadcast, which the specification lists as a weakness

The unit figures of runs 009 and 012 (no wires) were 100 to 300 ps better than these placed ones, which is the wire and fan-out cost that the unit margin of +100 ps was meant to cover. Timing repair was not run here: the three paths above are fan-out and select-net problems that sizing and buffering address, and they are the next step, with the walker's pool read and the read master's lookup given a register first.

The workload rate fell from 4.657 to 4.903 cycles a request, because the walker's registered picks and two-cycle adds lengthen a walk's life by several cycles and walk contexts bind (run 012). The header-to-command time rose by the dispatcher's launch cycle and stays within 12.

Not run here: timing repair, the clock tree and routing. The layout is not pictured again; it differs from run 011's only by the outline, 4.5 um wider and 2.2 um taller.
