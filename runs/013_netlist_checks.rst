Run 013: scan, BIST and four-state checks on the stitched netlist
=================================================================

The project's own netlist checks of the test description, run on the stitched, placed netlist of run 011 (written from ``stitch.odb``) with its chain list, since no routed netlist exists yet. Verilator builds at one thread and -O0; times are wall clock on a shared machine.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``check-scan``
     - pass: 24 chains, 73,472 flops, 3,061 to 3,062 a chain (0.03%), one lockup latch
     - 4 s
   * - ``check-scan-bad``
     - rejected, all seven planted faults named
     - under 1 s
   * - ``scan-sim``
     - pass: every scan_out follows its scan_in after exactly the chain's flop count, inverted where that count is odd
     - 1,046 s build, 1 s shift
   * - ``scan-sim-bad``
     - rejected: chain 7 alone fails (122 of 258 bits)
     - about 1,050 s
   * - ``mbist-sim``
     - pass on good memories in MBIST_STATUS and BIST_RESULT; each of the ten faulty macros sets exactly its own bit in both
     - 753 s build, 16 s for eleven runs
   * - ``fourstate-netlist``
     - fails, kept as a listed miss
     - 673 s compile, 60 s reset case; the held-trst_n case stopped after 2,979 s
   * - ``fourstate-seeds``
     - pass: four random starts give one signature of the control outputs in both cases
     - 647 s build, 6 s

.. code-block:: text

   chains: 24, flops 73472, lengths 3061 to 3062 (0.03% spread)
   CHECK-SCAN PASS

The four-state miss is gate-level pessimism, not a reset fault. ``wr_awvalid`` reads unknown from 26 ns, 8 ns after the core reset is released, and ``wr_wvalid`` and ``wr_wlast`` from 28 ns. ``tests/fourstate/trace_unknown.py`` follows it back to bit 0 of ``u_wr/pend_count`` of four queues and of ``u_merge/gen_table`` of 126 slots. Synthesis wrote their reset data input as the flop's value ANDed with its complement, which is 0 in silicon but stays unknown in a four-state simulator. The seeded two-state runs agree, since no control output depends on the start state. The RTL passes the four-state check (run 003).

Not run: any check on the routed netlist, which does not exist yet, and the held-trst_n four-state case to its end.
