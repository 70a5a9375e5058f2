Run 009: the back-end units mapped alone
========================================

Each back-end unit was mapped alone with ``make unit-timing UNIT=<unit>`` (the top's mapping, timed at SS with no wires, inputs 60 ps after the clock and outputs 40 ps before it) and pipelined until it kept at least 100 ps of setup margin. Placement costs roughly another 100 to 400 ps on top of these figures. The before column is commit a878721.

.. list-table::
   :header-rows: 1

   * - unit
     - before: WNS, TNS, failing endpoints, cells
     - after
     - worst path after
   * - ring writer
     - -122.6 ps, -467 ps, 9, 22,656
     - +119.9 ps, 0, 0, 22,820
     - ``y_value`` to ``used_index``: the shared used-index increment and its fan-out to 64 words
   * - merge unit
     - -206.9 ps, -47,987 ps, 272, 37,069
     - +116.0 ps, 0, 0, 38,566
     - ``l1_queue`` to ``next_slot``: the tail lookup of the launch queue and the link decode
   * - notification intake
     - -12.0 ps, -750 ps, 63, 9,607
     - +142.8 ps, 0, 0, 9,513
     - ``pick_hot`` to ``form_pending``: the index mux and the pending subtraction
   * - queue context
     - +98.7 ps, 0, 0, 11,697
     - +106.6 ps, 0, 0, 11,670
     - ``done_count_hold`` to ``in_flight``: the three-way sum per queue
   * - control port
     - +553.0 ps, 0, 0, 3,542
     - +553.0 ps, 0, 0, 3,542
     - ``op_for_session`` to ``op_acknowledge``
   * - read master
     - -460.7 ps, -28,629 ps, 128, 13,472
     - +36.3 ps, 0, 0, 13,245
     - ``r1_id`` to ``beat``: the head tracker of the ID, the bypass, then the tracker's user and kind

Cause and fix
-------------

The mapper turns every priority loop, every OR of the bits below a bit and every wide increment into a ripple of OR4, OR5 or OA21 cells, which meets its own delay target but not the timing once the fan-out buffers are in. In the read master the lowest free tracker was a 64-deep priority loop (-461 ps, 30 OA21 cells in a row). The writer's second line of a page-crossing element was a 58-bit increment behind the job FIFO's read mux (-123 ps). The merge unit's retire pick compared all 256 slots with ``last_pick`` before its search, then decoded the picked index back into 256 selects (-207 ps). The intake subtracted the pending count in the form stage, ahead of the 64 clock-gate enables (-12 ps).

- Every lowest-set search (free trackers, the retire pick, the used-index and event picks) now runs on a tree of four-way nodes and returns a one-hot word with its index, and the index digits are taken from the level above so that no wide OR waits on the last level. A wider node, tried first with groups of sixteen, mapped to a ripple again (-592 ps at ``is_head``).
- The round-robin masks of those picks are registered a cycle behind the pick. The merge unit searches only the slots after its mask and wraps the mask when none is ready, so it needs one search instead of two, and the pick waits one cycle at each wrap. The pipeline model was changed to match.
- The writer sums the element address in parts split at bit 19, with the upper part incremented over the two stages before, and sums the byte after the element in parallel, so the page after a page-crossing element is stored with the job. The job FIFO's head is a register of its own. The per-queue counts read their own ``idx_out`` bit instead of the lookup by ``b_id``. The used indices load from one bus incremented at stage y, with a bypass for a job of the same queue right behind, in place of 64 incrementers (about 1,200 cells).
- The merge unit's retired count steps in three parts on registered all-ones flags.
- The intake subtracts the pending count on the way into the form stage.
- A refused queue-context write takes its SRAM cycle and loses only its write enable, so the refusal no longer reaches the SRAM grants, the address, or the ready that the writer's job register waits on.
- The read master reads the head tracker of an ID through a decoded ID and an AND-OR. An AND-OR for the tracker fields behind it, and a head that advances at the last beat without the bypass, were both slower (-34 and -39 ps) and were not kept.

What failed or was left
-----------------------

- A writer that delayed its response counts by a cycle moved the workload rate from 4.657 to 4.668 cycles a request, with the used-index check read from the queue's counts or from flags registered a cycle early. Neither version was kept. The committed state gives the figures of commit a878721 exactly.
- The read master keeps 36 ps of margin, below the 100 ps aimed at. Its beat path is two dependent lookups in one cycle (the ID's head tracker, then that tracker's 34 bits of user and kind), and a register between them would add a cycle to every read. That was not tried, because the workload's rate is bound by walk contexts waiting on reads.
- The placed design was not rebuilt, so the placed figures of run 006 still stand.

Testbench and model
-------------------

``signoff run signoff/vce.toml --only design,bench`` passes all twelve runs with ``cycles_per_request`` 4.657, ``header_to_command_cycles`` 9, isolated requests 7.734 and single-entry notifications 18.631 cycles a request, the same figures as before.

``make model`` was run with its processes held to two cores (``taskset``). The three message runs pass with the same state counts as before (6,362,248, 2,209,616 and 3,644,089 states, 203, 76 and 114 s). The pipeline model with the pick's wait hit the five-minute limit of ``make model`` on two cores, at 830,000 states. Run alone with the same rumur and compiler commands and a 20-minute limit, it passes: 1,584,815 states (1,216,955 before), no error, 525 s on two cores. The new wait was not checked against a copy with it removed.

Mutants
-------

``signoff run signoff/vce.toml --only mutants -j 2`` on the committed RTL catches 27 of 30 mutants over all modules (90%, at least 85%) and 16 of 20 in control logic (80%, at least 70%), in 762 s. The check itself failed only because the open row for the first draw no longer had anything under it, so that row was removed from the open items. The draw follows each expression's text, so the RTL changes above drew a different set than run 005.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 762 s
           fail pending/all: nothing fails under the pending row vce:mutants:all: remove the row

The survivors are 17 (the context collar's ``read_issued`` stuck at 0), 24 and 29 (walker), and in control logic 96 and 98 (walker), 97 (the intake's ``form_fire`` inverted in the ``next_pos`` load enable, which by inspection reloads the same value a cycle late and so shows only as delay) and 100 (the control port's ``ctrl_rst`` as the reset of ``csr_rresp``). The equivalence proofs of the survivors did not run, because yosys-abc stopped on an assertion.

