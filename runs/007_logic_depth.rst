Run 007: logic depth of the back-end units
==========================================

The full top synthesized with ``flow/synth.tcl`` and timed in OpenROAD at SS with the func SDC and no wires, the core reset's fan-out taken as ideal and the high-fanout nets buffered as global placement does. Since ABC maps the design flat, units that did not change moved by 100 to 220 ps between synthesis runs, so differences under about 150 ps are not read as results.

.. list-table::
   :header-rows: 1

   * - unit
     - before
     - after
     - change
   * - notification intake
     - -903 ps (``q_error`` to ``form_avail``, ``form_next``)
     - -242 to -264 ps
     - pick registered one-hot, index mux a cycle later, lowest eligible queue found in groups of eight
   * - queue context
     - -148 ps (``issue_hold`` to ``in_flight``)
     - -88 to -119 ps
     - events registered with their queue decoded
   * - control port
     - -168 ps (``op_response`` through ``q_busy``)
     - -39 to -116 ps
     - none; follows the queue-context change
   * - merge unit
     - -345 ps (``last_pick`` to ``is_head``)
     - unchanged
     - a one-hot first-slot search was tried and reverted (-656 and -726 ps)
   * - ring writer
     - -243 ps (element address to ``job_entry``)
     - unchanged
     - a split address add was tried and reverted (-581 to -680 ps)
   * - session table
     - -121 ps (stream totals to ``read_req``)
     - unchanged
     - a carry-save total was tried and reverted (-270 ps)

In the three reverted attempts the mapper turned the rewritten expressions into long chains again (up to 30 OR3 cells in a row); only added registers held. The notification change adds a cycle to the scheduler: isolated requests went from 7.54 to 7.73 cycles each in the bench, while the workload rate and the header-to-command time did not change. All twelve bench runs pass on the committed result. The walker and the dispatcher, whose paths are the deepest (run 006), were not changed here.

Still long: the notification form stage (pending subtraction and the 32-entry cap), the queue-context refusal chain into the writer's job load and the control port's response, the merge unit's retire pick (a two-cycle pick would change the pipeline that the model checked), the writer's element address add, and the session stage's four-operand total.
