Run 012: chain walker pipelined for 1.0 GHz
===========================================

The walker alone, mapped with the top's mapping and timed at SS with no wires (``make unit-timing UNIT=vce_walker``), before and after the walker was pipelined. Inputs arrive 60 ps after the clock, outputs must leave 40 ps before it, and the high-fanout nets are buffered as global placement does. Every commit of the series passes all bench runs of ``vce_tb``.

Cause
-----

ABC turned every wide add and every lowest-set-bit search over the 48 walks into one ripple chain, at about 40 ps a bit at SS. The ring base ``avail + 4`` alone took 1.9 ns, and a lowest-walk search written as a log-step prefix OR came back as a chain of 16 OR5 cells, because the mapper shares the prefixes. Walk records were read by binary 48:1 muxes behind such picks, and the engine's write-back added five operands for the stream totals and three for the status address in one cycle.

Fix
---

- The header, fetch, holder and engine picks are registered one-hot, and the picked record is read through AND-OR trees a cycle later. The stream reader reads the record through its one-hot word instead of holding a copy.
- The lowest walk is found in groups of eight. The group flags are registered together with the vector that they summarize, so no chain runs through all 48 walks.
- Wide adds take two cycles: byte sums for a carry in of zero and of one, registered, then the carry select. The engine reduces its totals to carry-save form in stage B2 and writes them, with the status address, in a new stage B3.
- Batch counter decrements, walks left behind by a dropped or departed line, the holder's blocked flag and the reserve's usability are registered. The range decision and the range bursts take an extra step each, and the positions that a chain visits inside a line are tabled while the line waits in the next-line register.

.. list-table::
   :header-rows: 1

   * - figure
     - before (a878721)
     - after
   * - WNS
     - -1,363.5 ps
     - -73.4 ps
   * - TNS
     - -4,542.3 ns
     - -4.5 ns
   * - failing endpoints
     - 6,621
     - 150
   * - cells
     - 127,735
     - 125,000
   * - flops and clock gates
     - 35,991 and 784
     - 38,106 and 849
   * - area
     - 19,745 um2
     - 20,187 um2
   * - header to command (test=latency)
     - 9 cycles
     - 9 cycles
   * - workload (test=workload)
     - 4.657 cycles a request
     - 4.886 cycles a request
   * - isolated requests
     - 7.734 cycles a request
     - 7.859 cycles a request

The worst paths left run from ``rbeat`` through the line-arrival compare into ``w_state`` (-73 ps), from the registered fetch candidates through the oldest-batch choice into ``fetch_seen_groups`` (-65 ps), and from ``sm_pos`` through the pool read into ``hm_len``, ``hm_addr`` and ``dsc`` (-30 to -20 ps). Placement has not been rerun, so the placed figure of run 006 (-1,594 ps) predates this run.

Rate
----

Counters added to a copy of the walker outside the repository show where the workload waits. Over its 17,765 cycles the batch at the scheduler waits 11,925 cycles: 7,050 for walk credits, since a batch reserves its walks when it is accepted and holds them through the queue-context and ring reads, and 4,847 for the front, which takes one batch at a time and waits 3,349 cycles for one of the three ring-beat buffers. Walk credits are below 8 in 47% of the cycles while 26 walks are free on average. The pipelining lengthens a walk's life by several cycles, which costs 0.23 cycles a request.

Trials on the same copy did not help. A walk overbook of 8 or 12 instead of 4 ends in allocation stalls (the workload's watchdog fires at 12), four ring-beat buffers give 5.19 cycles a request, and reserving a batch's walks at its first allocation instead of at acceptance stalls the pool until the watchdog fires. A holder candidate taken one cycle later gives 5.13.

The walker's own result moves by about 50 to 100 ps between mappings of nearly equal RTL, since ABC restructures the whole unit. A last variant, which took the line-arrival compare out of the engine's next-state choice, gave -96.6 ps on 291 endpoints with the worst paths moved to the line FIFO, and it was not kept.

Mutants
-------

``signoff run signoff/vce.toml --only mutants -j 2`` on the final RTL catches 27 of 30 mutants over all modules (90%, at least 85%) and 14 of 20 in control logic (70%, at least 70%). The walker's own control survivors are 94 (``f0_valid`` stuck at 0 in the fetch reload, so no lone line read is ever issued), 96 (``rq_select`` left out of the batch's drain condition), 97 (the batch read counter held in reset) and 99 (the table offset loaded on every cycle instead of at ``a0_take``, which only matters for a table that does not start on a line boundary). Survivor 94 shows that no bench run needs a lone line read. The equivalence try on survivors did not run, because yosys-abc stopped on an assertion.

