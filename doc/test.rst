Mbira-VCE test description
==========================

The block has full scan and a March C- memory BIST. Every flop outside the TAP is a scan flop (SDFHx1) on one of 24 chains, and the BIST covers all ten SRAM macros. Both are reached from the west edge: the chains through ``scan_en``, ``test_mode``, ``scan_in[23:0]`` and ``scan_out[23:0]``, the BIST through the IEEE 1149.1 TAP or the control port.

Scan
----

The chains are stitched after global placement in placement order, and their flops are put in a new order inside each chain once the clock tree is built, so their membership and order are known only from the layout. The flow writes them to ``scan_chains.txt`` beside the netlist, one header line per chain (``chain N scan_in[N] scan_out[N] flops M``) followed by its elements from scan_in to scan_out (``flop NAME CLOCK`` or ``lockup NAME CLOCK``).

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and runs clk, ctrl_clk and tck in phase at 10 ns. ``test_mode`` takes the core and control resets straight from their pins, and every clock gate is opened by ``scan_en``. We hold ``trst_n`` low so that the TAP, whose flops are on no chain, stays in Test-Logic-Reset.

- The SDFHx1 has only a QN output, so every flop inverts. A chain of an odd number of flops returns its input inverted.
- Where a chain passes from ctrl_clk to clk, a DLLx1 lockup latch on ctrl_clk follows the last ctrl_clk flop. It is open while ctrl_clk is low, so it adds half a cycle of hold margin and no shift cycle.
- A bit applied at ``scan_in[N]`` before the rising edge k appears at ``scan_out[N]`` after edge k + M - 1, where M is the chain's flop count.
- No chain ends on the first stage of a synchronizer (``*/meta*_reg``, ``*/stage1_reg``), because that flop may go metastable in capture.

Capture
~~~~~~~

Patterns are applied launch-on-capture at the functional clock periods. After the last shift of a load, ``scan_en`` falls, clk and ctrl_clk give a launch edge and then capture edges, and ``scan_en`` rises again for the unload. Times below count from the last shift edge of the load (t0).

.. list-table:: Capture procedure
   :header-rows: 1

   * - event
     - time
   * - last shift edge of clk and ctrl_clk
     - t0
   * - ``scan_en`` falls
     - after t0, and at least 5 ns before the launch edge
   * - launch edge, clk and ctrl_clk rising together
     - t0 + 10 ns
   * - capture edges
     - clk at 1 ns and 2 ns after the launch edge, ctrl_clk at 2 ns
   * - ``scan_en`` rises
     - after the last capture edge, and at least 5 ns before the first shift edge of the unload
   * - first shift edge of the unload
     - at least 10 ns after the last capture edge

``test_mode``, ``rst_n`` and ``ctrl_rst_n`` keep their values from the last shift edge until after the last capture edge, and ``trst_n`` stays low.

The capture mode of the constraints is taken from this procedure:

- In test mode the two reset pins drive the synchronous resets directly. They are bounded to the 10 ns from t0 to the launch edge and have no hold check.
- ``scan_en`` is not held by case analysis. Both of its edges must reach every SE pin and every clock gate's test enable within 5 ns of its port delay, a bound that ignores the registers' clock latency and replaces the single-cycle setup check. Its hold check stays. The edge needs no functional-rate timing because the procedure leaves 10 ns between the last shift edge and the launch edge. The clock gates' clock pins lie about 330 ps ahead of the flops in the tree, so a lead of 900 ps missed them by up to 331 ps at SS on run 032's clock tree.
- The SDFHx1 checks SI for setup and hold whatever SE is, so the chain hops are timed at the functional periods here as in every other mode.

Order after the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty hold check of the SDFHx1 on SI is not conditioned on SE, so every hop of a chain is timed for hold in every mode. A hop is a bare wire from QN to SI, and its slack is set mostly by the skew between the clock-tree leaves of its two flops. The stitch orders the flops before the tree exists, and in the stitched order about two hops in three change leaf.

After the clock tree, the reorder stage (``flow/scan_reorder.tcl``) orders each chain again by leaf net. It keeps every chain's flops, ports, length and lockup latch, and it keeps the first and last flop of each clock segment, so the wires to ``scan_in``, ``scan_out`` and the lockup latch stay as stitched.

- The flops of one leaf net that lie within 20 um of the group's first flop form a group (``scan_leaf_reach``). A leaf behind a clock gate can spread wider and then forms several groups.
- Inside a group the flops are taken nearest first. The groups are chained nearest first, from the last flop of one group to the first flop of the next.
- A synchronizer's first stage is still followed by its own second stage.
- A hop that the new order keeps is not reconnected, so the wire buffers on it stay. Buffers left without loads are removed.

The stitch stage writes its list a second time as ``scan_chains_stitch.txt``, which the reorder stage reads and ``make check-scan-stitch`` checks, and ``make check-scan-reorder`` checks the new list on the netlist that the stage writes. On the clocked layout of run 016 (76,950 flops), hold at FF in func was measured before and after the reorder, with wire parasitics estimated from the placement.

.. list-table:: Reorder on the clocked layout
   :header-rows: 1

   * - quantity
     - stitched order
     - reordered
   * - leaf changes along the chains
     - 50,730
     - 13,719
   * - failing hold endpoints at FF (all)
     - 35,741
     - 17,551
   * - of which SI pins
     - 24,149
     - 6,092
   * - of which D pins
     - 11,236
     - 11,110
   * - worst hold slack at FF
     - -212.8 ps
     - -212.3 ps
   * - worst hold slack on SI
     - -179.7 ps
     - -179.7 ps
   * - scan wire, driver to scan input
     - 163,970 um
     - 336,913 um
   * - half-perimeter of the nets on scan inputs
     - 367,479 um
     - 533,879 um
   * - hops longer than 20 um
     - 364
     - 928

Every remaining SI miss but five, which are at chain heads, lies on a hop that changes leaf. The worst SI slack is on such a hop and does not move. The longer scan wire comes from the zigzag inside each group and from a few long jumps that nearest-first chaining leaves near the end of each chain. The hold stage repairs slew and load before hold, which buffers those jumps. The stage takes 31 s.

Hold repair in the flow's repair mode, on two threads, finds 23,187 endpoints below its 10 ps margin on the reordered layout. It was stopped after 30 minutes, at 8,540 endpoints worked (4.7 a second), with the cell area up by 1.0%, hold TNS down from -643.9 ns to -220.9 ns and the worst slack at -203.4 ps, still on a D pin.

On the reordered chains, a leaf change whose capture leaf is clocked more than 10 ps after its launch leaf at FF nearly always fails, one that is clocked more than 20 ps earlier nearly always passes, and most leaf changes lie between, where the derate on the part of the tree that the two flops do not share decides. Chaining the groups from later-clocked to earlier-clocked leaves removed at most a third of the remaining SI misses and lengthened the scan wire by up to 40%, so it is not used.

The table below is written by ``python3 tests/scan/chains.py table`` from the stitched chain list of run 023. The reorder keeps every chain's clocks, flop counts and lockup latch, so the table is the same for the stitched and the reordered list. It must be rewritten whenever the stitch changes.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - flops
     - clocks in shift order
     - lockup latch
     - scan_out against scan_in
   * - 0
     - 3,397
     - ctrl_clk (391), clk (3,006)
     - ``scan_lockup_0``
     - inverted, 3,397 cycles later
   * - 1
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 2
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 3
     - 3,398
     - clk (3,398)
     - none
     - equal, 3,398 cycles later
   * - 4
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 5
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 6
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 7
     - 3,398
     - clk (3,398)
     - none
     - equal, 3,398 cycles later
   * - 8
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 9
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 10
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 11
     - 3,398
     - clk (3,398)
     - none
     - equal, 3,398 cycles later
   * - 12
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 13
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 14
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 15
     - 3,398
     - clk (3,398)
     - none
     - equal, 3,398 cycles later
   * - 16
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 17
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 18
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 19
     - 3,398
     - clk (3,398)
     - none
     - equal, 3,398 cycles later
   * - 20
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 21
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 22
     - 3,397
     - clk (3,397)
     - none
     - inverted, 3,397 cycles later
   * - 23
     - 3,398
     - clk (3,398)
     - none
     - equal, 3,398 cycles later

TAP instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0101. Bits are shifted in and out least significant first. TMS and TDI are applied on the falling edge of tck, and TDO is read on the rising edge.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - use
   * - IDCODE
     - 0b0001
     - 32 bits, reads 0x15CE_0001
     - selected in Test-Logic-Reset
   * - MBIST_CTRL
     - 0b1000
     - 2 bits, bit 0 start, bit 1 select, written in Update-DR
     - starts the BIST and gives the collars the macros
   * - MBIST_STATUS
     - 0b1001
     - 12 bits, bits 9:0 fail, bit 10 done, bit 11 busy, captured in Capture-DR
     - polled for done, then read for the result
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit
     -

A BIST run goes as follows:

#. Reset the TAP with ``trst_n`` or five tck cycles with TMS high, and go to Run-Test/Idle.
#. Load MBIST_CTRL and scan 0b10 (select), then scan 0b11 (select and start). The run starts on the rising edge of start while select is set, and it clears the previous results.
#. Load MBIST_STATUS and scan its 12 bits until done reads 1. The run takes about 2,600 clk cycles (2.6 us at 1.0 GHz).
#. Read the fail bits from the same scan or from BIST_RESULT over the control port.
#. Scan 0b00 into MBIST_CTRL, or enter Test-Logic-Reset, to return the macros to the function. Their contents are then undefined, so firmware rewrites the tables.

BIST results
------------

A fail bit is set when a read of March C- returns a value other than the one written, and it stays set until the next start. The fail bits are only valid while done is 1. The same bits appear in MBIST_STATUS and in the control register BIST_RESULT at 0x0008.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bit
     - BIST_RESULT bit
     - macro
     - instance
   * - 0 to 3
     - 0 to 3
     - session banks 0 to 3, fakeram_256x128
     - ``u_session.bank0`` to ``bank3``
   * - 4
     - 4
     - cipher command buffer, fakeram7_64x256
     - ``u_cmdq_cipher.ram``
   * - 5
     - 5
     - digest command buffer, fakeram7_64x256
     - ``u_cmdq_digest.ram``
   * - 6
     - 6
     - in-flight context, fakeram_256x128
     - ``u_merge.context``
   * - 7, 8
     - 7, 8
     - status files of even and odd slots, fakeregfile_128x64
     - ``u_merge.status0``, ``status1``
   * - 9
     - 9
     - queue context, fakeram7_64x256
     - ``u_qctx.ram``
   * - 10
     - 16
     - done
     -
   * - 11
     - 17
     - busy
     -

Checks of the layout
--------------------

The project checks its chains and its BIST on the netlist that the flow writes. Each script prints one PASS or FAIL line and exits non-zero when it fails or cannot run (a missing file, a line it cannot parse, a build error or a time-out). Every target takes ``NETLIST`` (by default ``build/vce/final.v``), and the scan targets also take ``CHAINS`` (by default ``build/vce/scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad case
   * - ``make check-scan``
     - 24 chains, flop counts within 2% of each other, a lockup latch at every change of clock, no chain ending on a synchronizer's first stage, every flop outside ``u_tap/`` on exactly one chain, and every scan input connected, through buffers or inverter pairs only, to the element listed before it
     - ``make check-scan-bad`` runs the check on the chain list and netlist in ``tests/cases/check_scan_bad`` (written by its ``generate.py``), which break each rule once, and passes only if the check names all seven faults
   * - ``make scan-sim``
     - with ``test_mode`` and ``scan_en`` at 1, a pseudo-random stream per chain is shifted for 256 cycles more than the longest chain, and every ``scan_out`` must follow its ``scan_in`` after exactly the chain's flop count, inverted where that count is odd
     - ``make scan-sim-bad`` moves the scan input of the middle flop of chain 7 onto the scan input net of the middle flop of chain 8 in a copy of the netlist, and passes only if the simulation fails on chain 7 alone
   * - ``make mbist-sim``
     - after reset and an IDCODE read, March C- is started through MBIST_CTRL and MBIST_STATUS is polled until done. No fail bit may be set, and BIST_RESULT over the control port must agree. The run is repeated ten times with one stuck-at cell in one macro each, and exactly that macro's bit must be set in both reads
     - the ten faulty macros
   * - ``make fourstate-netlist``
     - the four-state check of the RTL on the netlist in Icarus: no control output is unknown after every reset is applied at its minimum length, nor with ``trst_n`` held low and tck stopped
     - ``make fourstate-bad`` on the RTL
   * - ``make fourstate-seeds``
     - the same bench in Verilator, two-state, with every flop and memory word started at random under four seeds: the control outputs of each case must give one signature, and the table operations must complete. It tells a real unknown from gate-level pessimism and does not replace the four-state check
     -

The netlist simulations take the cell functions from the kit's Liberty through Yosys, so they follow the netlist exactly and carry no timing. The clock gates and latches, which Yosys leaves out, are modelled in ``tests/cells/latches.v``. The macros use the project's own models. For the BIST, each macro is a shim that runs a good and a faulty copy of the model in step, where the faulty copy has the stuck-at cell set by the model's ``FAULT_ADDR``, ``FAULT_BIT`` and ``FAULT_VALUE`` parameters. A ``+fault=`` argument picks the macro whose faulty copy is read, so one build serves all eleven runs.

.. list-table:: Stuck-at cells of the BIST runs
   :header-rows: 1

   * - macro
     - word
     - bit
     - reads
   * - fakeram_256x128
     - 201
     - 93
     - 1
   * - fakeram7_64x256
     - 45
     - 170
     - 0
   * - fakeregfile_128x64
     - 99
     - 37
     - 1

Status
------

The checks were last run on run 020's final netlist (``final.v``, the router's first iteration of the RTL before run 021), with the chain list of its reorder stage (run 022), at four threads beside the whole sign-off run. The current RTL has no routed netlist yet.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``check-scan``
     - pass: 24 chains, 78,933 flops, 3,288 to 3,289 flops a chain (0.03%)
     - 8 s
   * - ``check-scan-bad``
     - the bad case is rejected with all seven faults named (in every CI run)
     - under 1 s
   * - ``scan-sim``
     - pass: all 24 chains follow their input after exactly their flop count, with the expected polarity, over 3,545 shifts
     - 1,201 s to build, 2 s to shift
   * - ``mbist-sim``
     - pass: with good memories every fail bit is 0 and done is 1 in MBIST_STATUS and BIST_RESULT. Each of the ten faulty macros sets exactly its own bit in both. Done is read at the fifth poll, 2.9 us after start
     - 2,382 s to build, 30 s for the eleven cases
   * - ``fourstate-netlist``
     - pass in the reset case and with ``trst_n`` held
     - 71 s and 106 s after the build

On the stitched netlist of the design before its units were pipelined (run 013), the four-state check failed: synthesis had written bit 0 of ``u_wr/pend_count`` and ``u_merge/gen_table`` so that in reset the data input was the flop's own value ANDed with its complement, which is 0 in silicon but stays unknown in a four-state simulation. That netlist is gone with the retimed RTL, and the check passes on the current one. ``make fourstate-seeds``, its two-state companion, and ``scan-sim-bad`` were last run on run 013's netlist, where the bad case was rejected on chain 7 alone.
