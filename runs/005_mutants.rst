Run 005: mutant check
=====================

``signoff run signoff/vce.toml --only mutants -j 4`` on the working tree at commit cf216e8 with the control port's constant-slice fix, 336 s.

Before the fix the check could not start: in the RTL as Yosys reads it, a write of 0x11111111 to TBL_DATA0 read back 0x00000011, because the byte-lane writes used a computed part-select base, so every run failed with no mutant on. The control port now writes and reads its table data through constant slices.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 336 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The control-logic draw passes. Survivors over all modules: 12 (queue-context read arbitration), 15 (read tracker release at reset), 16 (in-flight context collar compare), 18 (test-mode reset bypass), 21 (used-index pick), 29 (empty readable stream). The proofs that would set aside equivalent mutants did not run (yosys-abc stopped on an assertion, and the design has a loop or a doubly driven net in the proof model), which is itself open. The bench then gained a core reset in test mode (survivor 18, caught), chains with no readable byte, used-index picks that wrap past queues 33 and 41, a Q_BUSY check after every run's traffic, and a notification pick that wraps. Three further runs of the check on the changing tree drew slightly different sets; the last caught 25 of 30 (83%), with survivors 15, 16, 21, 24 and 29. Survivor 15 leaves 63 trackers, and the bench's traffic peaks at 33 bursts in flight (8 batches, 31 line slots and 24 header credits bound it). Survivor 29 has no effect at the pins. Survivor 21 shows only as a few cycles of delay, since a wrong pick is dropped and the right queue is served next. Survivor 16 needs a bad memory cell, which the bench cannot give. The figure stands as the open row ``vce:mutants:all``.
