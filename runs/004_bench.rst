Run 004: testbench on the full RTL
==================================

``signoff run signoff/vce.toml --only lock,design,bench`` on a clean export of commit cf216e8, all twelve runs of ``vce_tb`` in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
   * - test=workload
     - pass
     - 3.8 s
   * - test=latency
     - pass
     - 1.5 s
   * - test=services
     - pass
     - 2.8 s
   * - test=errors
     - pass
     - 1.3 s
   * - test=backpressure
     - pass
     - 2.7 s
   * - test=control
     - pass
     - 1.5 s
   * - test=tap_mbist
     - pass
     - 1.9 s
   * - test=resets
     - pass
     - 3.4 s
   * - test=review
     - pass
     - 3.6 s
   * - test=single
     - pass
     - 2.8 s
   * - test=random +seed=1
     - pass
     - 2.4 s
   * - test=random +seed=2
     - pass
     - 2.0 s

.. code-block:: text

   figures: bench_cycles_per_request=4.657 bench_header_to_command_cycles=9
            bench_single_entry_cycles_per_request=18.631 bench_isolated_cycles_per_request=7.539

The header-to-command figure (9 cycles against 12) meets its target. The sustained rate, 4.657 cycles a request, misses 4.0. The walker binds: about 13 of the 48 walk contexts are held during each ring read and about 12 more wait about 55 cycles between their header read and their stream, and the descriptor bursts wait for line-slot credit in about three quarters of the cycles. The workload's slot bound alone would give about 3.95.

Before this run the errors run failed on the error bit after a failed used-index write. The design set the bit 1 cycle after the response; the bench had read it before the response came, so the bench now polls the bit for a bounded time and the interface states the 4-cycle bound. The walker's earlier faults (segments from another request, headers across 4 KB never dispatched, ring-error entries not returned) were fixed in the walker before this run.

Not checked by the bench: engine data bytes and destination contents, generation wrap after 128 reuses, round-robin fairness, the merging of waiting events, outputs while their valid is low, scan, and BIST on a bad memory.
