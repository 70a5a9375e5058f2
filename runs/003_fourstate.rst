Run 003: four-state reset check
===============================

``tests/fourstate/run.sh`` on the full RTL in Icarus (through the Yosys elaboration, since Icarus rejects an assignment pattern in the dispatcher and one in the ring writer), with every input known, every reset applied, and a second case with trst_n held low and tck still.

Before: every cycle after reset showed an unknown control output.

.. code-block:: text

   unknown wr_wlast = x at 39.000 ns
   FOURSTATE FAIL reset: 400 findings
   FOURSTATE FAIL trst_held: 931 findings

Cause: the ring writer loaded ``wr_wlast`` only together with the W data registers, which have no reset. Fix: ``wr_wlast`` now clears with the core reset.

After:

.. code-block:: text

   FOURSTATE PASS reset
   FOURSTATE PASS trst_held

The bad case (``run.sh bad``, a copy of the RTL in which ``csr_bvalid`` has lost its reset) fails both cases, as it must. The check covers control outputs only; data outputs such as ``eng_*_data`` and ``wr_wdata`` stay unknown until their first load, which the interface allows because they count only with their valid.
