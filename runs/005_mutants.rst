Run 005: mutant check
=====================

``signoff run signoff/vce.toml --only mutants -j 4`` on the working tree at commit cf216e8 with the control port's constant-slice fix, 336 s.

Before the fix the check could not start: in the RTL as Yosys reads it, a write of 0x11111111 to TBL_DATA0 read back 0x00000011, because the byte-lane writes used a computed part-select base, so every run failed with no mutant on. The control port now writes and reads its table data through constant slices.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 336 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The control-logic draw passes. Survivors over all modules: 12 (queue-context read arbitration), 15 (read tracker release at reset), 16 (in-flight context collar compare), 18 (test-mode reset bypass), 21 (used-index pick), 29 (empty readable stream). The proofs that would set aside equivalent mutants did not run (yosys-abc stopped on an assertion, and the design has a loop or a doubly driven net in the proof model), which is itself open. The figure stands as the open row ``vce:mutants:all`` until the bench catches two more.
