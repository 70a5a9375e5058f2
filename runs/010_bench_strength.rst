Run 010: bench strength, coverage and mutants
=============================================

``signoff run signoff/vce.toml --only coverage`` and ``--only mutants -j 3`` on the RTL, first with the bench of commit a878721 and then with the bench of this run. The RTL is unchanged. The two bench times in the table below were taken at different machine loads. Of the runs, test=latency grew from 0.8 to 2.3 s and test=tap_mbist from 1.7 to 2.1 s.

Coverage had not been measured before. It was already far above the bar, so we only added stimulus for a few cheap gaps. The mutant figure over all modules was one short of its bar, with five survivors. We answered one of them with a new check and added the cases below:

- The read responder model counts the reads in flight of every descriptor-table line and fails a read of a line that already has six in flight. A descriptor not yet fetched costs one line read and a line holds four descriptors, so at most four walks read one line alone while the line also flies in the range bursts of two batches. The RTL peaks at 2 in most runs and 3 in test=errors.
- test=latency gained scattered batches at a read latency of 400 cycles: 16 queues of 8 requests whose heads lie 32 descriptors apart, so that every batch spreads over more than 24 lines and each walk reads its own lines. The case peaks at 36 bursts in flight.
- test=tap_mbist gained an IDCODE scan broken by Pause-DR, an IR scan with two pauses, and IR and DR captures that go from Capture to Exit1 without a shift.
- test=control gained one notification of 40 entries, which is served as a batch of 32 and one of 8.

.. code-block:: text

   before:  lines     99.195 % (at least 90), 2835 of 2858 covered
            branches  97.233 % (at least 90), 1265 of 1301 covered
            fail all: 83.333 % (at least 85), 25 of 30 caught
   after:   lines     99.335 % (at least 90), 2839 of 2858 covered
            branches  98.693 % (at least 90), 1284 of 1301 covered
            all pass 86.667 % (at least 85), 26 of 30 caught
            control pass 80 % (at least 70), 16 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants over all modules
     - 25 of 30
     - 26 of 30
   * - mutants in control logic
     - 16 of 20
     - 16 of 20
   * - lines
     - 99.2%
     - 99.3%
   * - branches
     - 97.2%
     - 98.7%
   * - bench, 12 runs (``rtl_simulation_s``)
     - 25.7 s
     - 24.1 s

Mutant 24 inverts bit 4 of the walk index in one write of the walk state, so a walk that takes its own line read (walk 24) stays in the state that asks for one, and walk 8 is set to wait instead. Walk 24 then reads its line again every few cycles, up to 55 reads of one line in flight, while every request still finishes correctly. The new check stops it in 9 of the 12 runs, first in test=errors.

The four survivors that stay:

- 15 never releases read tracker 19 after its first use, which leaves 63 trackers. Each walk has at most one read of its own in flight, walks and ring reads together are bounded by the walk credit of 52, and header reads by the 24 credits. We found no traffic that needs the 64th tracker: the scattered batches peak at 36 bursts at 400 cycles and at 37 with 32 queues at 800 cycles, and only the read storm of mutant 24 reached 64. No port shows the loss.
- 16 holds the read flag of the in-flight context collar at 0, so a BIST of that macro can never fail. That shows only on a bad memory cell. The collar owns every macro pin while select is set, and the macro model's stuck-at cell is a parameter that the bench may not set.
- 21 inverts the group-4 term (queues 32 to 39) of the lowest-index search that picks the next used-index write. A wrong pick names a queue with nothing to write, the sequencer drops it, and the right queue is picked a few cycles later. The interface specification neither bounds the delay of a used-index write nor orders the writes of different queues, so no check can see it. A bound on that delay in the interface specification would make one possible.
- 29 holds the readable-stream term of ``h1_empty`` at 0. For a header in pieces both ``h1_empty`` and ``h1_multi`` then rise, but every use of ``h1_empty`` is either joined with ``h1_multi`` or applies only when ``h1_multi`` is low, so the mutant is equivalent. The proof that would set it aside did not run, because yosys-abc stops on an assertion on this design.

The control draw passes at 16 of 20. Its survivors (96, 97, 98 and 100) were not worked on.

The first mutant run after the change ended in ERROR: its repeat of test=workload with no mutant produced no output. The machine was under heavy memory pressure at that time (memory PSI full avg300 at 23%), and the errors run without a mutant had taken 924 s of wall time there. The same repeat took 4.1 s by hand, and the second run, started once the pressure had fallen, is the one above. No coverage exclusion is used.

Not checked: the rate at long read latency against the walk bound of the specification, and any RTL change made for timing after this run.
