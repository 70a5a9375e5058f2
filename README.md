# Mbira-VCE

Mbira-VCE is the virtio-crypto request engine of a DPU's crypto-offload tile. It takes data requests from 64 split virtqueues of one PCIe Gen5 x16 host port, walks their descriptor chains over a 512-bit AXI4 read port, parses the cipher, chained, hash, MAC and AEAD headers, looks up the session, and sends 256-bit commands to the tile's shared cipher and digest engines. Completions come back out of order and are retired in order per queue as status bytes and used-ring elements over a 512-bit AXI4 write port. It is one flat ASAP7 block at 1.0 GHz with ten SRAM macros, full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![global-route layout](doc/images/grt_035.png)

The design is not signed off, and no layout of the current RTL exists. The last layout that ended, through GDS, is run 020's, of the RTL and flow of commit a42d86a: the router's first iteration only, without hold repair, and without any of the mends made since, so that layout still hangs under two kinds of legal traffic, halves its rate once a queue's descriptor index wraps and misses the rate at some ring placements. Sign-off on it (run 024, in four groups, since a whole run took about seven and a half hours here) is open on size, timing, slew, routing and LVS shorts, DRC, IR drop (VDD 4.79% at the east edge, against 2.4%) and the RTL comparison, and power passes at 0.149 W. The current RTL holds the mends of runs 031 to 034 (two hangs, the rate past descriptor 255, status bytes of writable descriptors of 2^26 bytes and more, port outputs at the first edge of a reset, table operations over a core reset, and the BIST start and status crossings) and the rate mend of run 037 (three stream buffers and an early start of the mapping job in the dispatcher, 10 batch slots and a pool of 160 entries in the walker), with which `make rate-placements` reads at most 3.991 cycles a request at all 15 placements; it passes CI's flow to global placement at a starting utilization of 56.56% in the frozen die. The RTL before the rate mend, commit 068be57, was laid out to global route three times with the same figures (runs 035 to 037): setup +3.49 ps after placement in func and capture, -0.12 ps and hold +4.42 ps after the hold stage, and on the global routes' estimate after the repair on the routes +0.14 ps of setup and -41.20 ps of hold at FF, no overflow. Its detailed router's first iteration ended once, with 167,211 markers (run 035), and was stopped at 80% by the kernel's out-of-memory killer in run 037, when a CI check ran beside it. Its stitched and reordered netlists pass the BIST simulation, and its reordered and global-route netlists pass the chain check, the scan shift simulation and the four-state reset check (runs 036 and 037). The ECO stage (`flow/eco.tcl`), the final stage and sign-off have not run on any layout since run 020. The constraints time the 50 ps of pin skew that the integration rules allow between clk and ctrl_clk, bound the reset pins from their pin edge to their registers, and bound ``scan_en`` in capture to the 5 ns that the capture procedure gives it before the launch edge; these are met after placement and on the global routes' estimate of the RTL before the rate mend only. RTL freeze is declared with the outline, a die of 508.906 x 259.480 um (runs/026, `flow/outline.tcl`), and a later RTL change needs a reason from a report, a review or a failing test, written in the commit. What is open stands in `signoff/pending` with its figure. The picture is run 035's global-route database of RTL 068be57, before the rate mend (`flow/layout_image.py` on `grt.odb`): the ten macros along the south edge, three pairs of them abutting, and the standard cells above them. runs/020 has a picture of a GDS.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| header beat to engine command, uncontended | at most 12 cycles | 10 on commit 6003e61 | bench test=latency, sign-off bench check of runs/034 |
| sustained rate | at most 4.0 cycles a request | 3.963 in the specification's window and 3.970 in the continued window past descriptor 255 (bench test=workload, tables 0 to 48 bytes into their lines, rings at other offsets); `make rate-placements` with every queue at the same offsets: every one of 15 placements at most 3.991 in both windows, the page-aligned one 3.963 and 3.962; another harness of the same workload read about 0.05 more on the RTL before the rate mend and has not been run on the current RTL | runs/037 |
| mutants caught | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), control logic 85.0% (17 of 20) on commit 911ae10; survivors 5, 25, 95 and 107 are reasoned in the testbench notes, and 100, new with the rate mend, is not yet answered by a test | mutant check of runs/037 |
| RTL coverage | 90% of lines and of branches | 99.27% of lines (4,232 of 4,263), 98.83% of branches (1,692 of 1,712) on commit 6003e61 | sign-off coverage check of runs/034 |
| clock, setup at SS in func | 1.0 GHz, WNS no worse than -50 ps after placement | RTL of commit 068be57: +3.49 ps after placement in func and capture, +0.7 ps in mbist and jtag; -0.12 ps after the hold stage and +0.14 ps after repair on the global routes' estimate; no extracted timing of this RTL yet | runs/035 |
| planned size | 100,000 cells (size check: 1.5 times) | 317,803 cells with buffers and ties at synthesis of the current RTL, flat (299,932 before the rate mend, run 035), missed | runs/037 |
| starting utilization | 53% | 53.06% at floorplan of the frozen RTL; 56.56% in the same die with the current RTL (53.72% before the rate mend), missed and listed | runs/026, runs/037 |
| outline | 2:1, fixed at RTL freeze | 508.906 x 259.480 um die, frozen | runs/026 |
| SLVT share | at most 28% of cells | 0.31% at global route after repair on the routes (`flow/check_cells.tcl` on grt.odb) | runs/035 |
| hold buffers | under 8% of cell area | 1.92% (16,897 cells, 1,172.9 um2) at global route, with no pin left by the hold stage; -41.20 ps of hold at FF on the global routes' estimate after the repair on the routes, for the ECO stage on the routed layout | runs/035 |
| scan chains | 24, within 2% | current RTL: 24 chains of 3,895 to 3,896 flops as stitched in CI's flow (run 037); RTL of commit 068be57: 24 chains of 3,642 to 3,643 flops, one lockup latch (stitch and reorder of runs 035 and 037) | runs/037, runs/035 |
| scan shift, netlist | every chain shifts | 24 chains pass on run 036's reordered and global-route netlists of RTL 068be57, before the rate mend (no netlist of the current RTL has been simulated), on run 033's reordered and global-route netlists (RTL of commit 9973b4e), on run 030's reordered and global-route netlists and on run 020's final netlist; bad case rejected on run 013's netlist | runs/036, runs/033, runs/030, runs/022, runs/013 |
| MBIST, netlist | passes on good memories, names a macro with a bad cell | no final netlist of the current RTL; on RTL 068be57 passes on run 037's stitched and reordered netlists, each of the ten macros named (the reordered netlist's build took 3,786 s, and each step's default bound is now 10,800 s); passes on run 033's reordered netlist (RTL of commit 9973b4e), on run 030's reordered and global-route netlists and on run 020's final netlist | runs/037, runs/033, runs/030, runs/022 |
| four-state reset check | no control output unknown after reset | passes on the RTL, on run 036's reordered and global-route netlists of RTL 068be57 (before the rate mend), on run 033's reordered netlist (RTL of commit 9973b4e), on run 030's reordered and global-route netlists and on run 020's final netlist, with trst_n held too | runs/003, runs/036, runs/033, runs/030, runs/022 |
| global route | no overflow | none, 34.48% of tracks, 4.35 m, with M2 to M4 reserves of 0.45, 0.35 and 0.20 (RTL of commit 068be57) | runs/035 |
| detailed route, GDS | clean | no route of the current RTL; RTL of commit 068be57: the router's first iteration, 167,211 markers, four fifths of them on M2 and M3 (run 035), and in run 037 stopped at 80% of it by the out-of-memory killer; run 020's first iteration only (RTL before run 021), 188,107 router markers, 133,485 in sign-off's routing check with no open net; GDS streamed (674 MB); on 260 of 1,300 windows the deck finds 2,453 markers in 19 rules that stock blocks do not break, and LVS 7,770 shorts | runs/037, runs/035, runs/020, runs/022, runs/024 |
| static IR drop | 2.4% at workload power | VDD 4.79%, VSS 1.53% at 0.149 W on run 020's layout, the worst at the east edge, missed; per layer, at the timer's default activity on a placed database only: VDD 3.99% at 0.453 W with 3.21% in M8 and M9 (plan 1.7%), 0.60% in M5 to M7 (plan 0.5%), VSS 2.35% at the west edge | runs/024, runs/030 |
| input and output budgets | AXI4 400 ps, engines 500, notifications 450, AXI4-Lite 900, TAP 8 ns | set in the SDC of every mode; early sign-off passes (sdc 49 of 49, constrained 40 of 40, exceptions 3 of 3) | `signoff run --early` on gpl.odb in CI, runs/026 |

Timing and power figures rest on the SRAMs' typical-only Liberty, derated by 10%, and are estimates.

## Building

The flow runs from this checkout with the installed tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (Debian's package) and the machine's `signoff` command, which is the project's sign-off and is needed for `make ci` and `make signoff`. The ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the four-state reset check and its bad case, and the flow through global placement and scan stitching with the floorplan and chain checks, their bad cases, the cell check's bad case and `signoff run --early`; global placement there is not timing driven; ends with `ci: N passed, M failed` (about 75 minutes in runs/026, 105 on the machine of runs/027) |
| `make synth floorplan pdn scan gpl stitch place cts reorder hold grt drt eco final gds` | the flow stage by stage, one checkpoint each under `build/vce/`; a stage is redone when the content of its inputs changes |
| `make report`, `make handoff` | timing of every mode after placement; the hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC, pin order, chain list) |
| `STAGE=grt MODE=func BUILD_DIR=build/vce openroad -no_init -exit flow/path_survey.tcl` | the failing endpoints of one stage's database and mode at SS, grouped by start and end register (`survey_STAGE_MODE.rpt`); at grt the routes are made again with the stage's settings |
| `make unit-timing UNIT=vce_walker` | one unit mapped alone and timed at SS with no wires |
| `make ir-layers IR_DB=FILE` | the drop of each supply net split over the plan's layer groups, on a placed or routed database at the timer's default activity (`ir_layers.rpt`), with a bad case (`ir-layers-bad`) |
| `make netlist NETLIST_STAGE=grt` | a stage's netlist for the netlist checks before the final stage exists |
| `make check-scan`, `check-scan-stitch`, `check-scan-reorder`, `scan-sim`, `mbist-sim`, `fourstate-netlist`, `check-cells` | the project's own checks of the final netlist and layout, each with a bad case (`-bad`) |
| `make model` | the Murphi models of the retire and ring-write ordering (outside CI) |
| `make bench`, `make mutants` | the testbench and the mutant check through sign-off |
| `make rate-placements` | the workload run at fifteen ring placements (`+placement=T,A,U` on the bench), each window held to 4.0 cycles a request; outside CI, about 4 minutes |
| `make signoff` | the whole sign-off run and the project's own checks on the routed layout; the constraints set no clock-path slew limit, so no own clock-slew check is needed, and slew is judged by sign-off's electrical check (320 ps in run 024) |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from committed files. `REPAIR_TIMING=0` skips setup repair in placement and the hold stage and the repair on the global routes, and `HOLD_REPAIR_MODES` names the constraint modes of hold repair (default `repair`), which is the flow's own delay-cell insertion (`flow/hold_fix.tcl`), not the resizer's. `THREADS` sets the thread count of every OpenROAD stage (default 8) and `ROUTE_ITERATIONS` bounds the detailed router's iterations (default 64). With `ROUTE_SNAPSHOTS=1` the router writes `drt_snapshots/drt_iterN.odb` after each iteration, `ROUTE_RESUME=FILE` routes on from such a snapshot (the router keeps every net's wires, routes the nets without any, and repairs the markers from its fourth iteration on; on run 035's snapshot it stopped 19 minutes in with DRT-1231, a pin without an access point, on 8 flop pins of routed nets, runs/035), and `ROUTE_SNAPSHOT=FILE` finishes the stage from one as it stands. A resumed route or an ECO stage that stops on DRT-1231 is tried again, up to three times, with the nets of the named pins opened so that they are routed again (`drt_reopen.txt`, `eco_reopen.txt`); neither retry has yet run on a routed layout. None of these is part of a stage's content hash, so a stage must be rerun by hand after changing them.

The ECO stage (`flow/eco.tcl`) extracts the routed layout, runs one more round of the hold stage's delay-cell repair on those parasitics in the repair mode, legalises only the new cells, destroys the wires of the nets that they change, and routes those nets again incrementally before fill. It has run only in a scratch session on run 034's global-route database, with the placement estimate in place of the extraction (that database has no wires) and the router left out: 1,817 chains of 3,664 cells at a bound of 1% of the instances, which is now 2%. It has not yet run on a routed layout.

The detailed route peaks at about 47 GB at 12 threads, and its first iteration takes about 1 h 50 min when it stays in memory (runs/020). On run 027's database it held 48.5 GB, swapped, and had reached 80% of the die after three hours (runs/028). The router keeps the results of a whole batch of its tiles until the batch ends, so the stage runs under jemalloc (Debian package libjemalloc2), which returns that memory between batches, and on a machine with less memory a swap file serves. Nothing else should run beside it, since in run 037 the out-of-memory killer stopped it while CI's early sign-off ran alongside.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vce` is the top |
| `tb/`, `model/` | the self-checking testbench, the reference model, the macro simulation models and the Murphi models |
| `sdc/` | constraints of the modes func, shift, capture, mbist and jtag, and the flow's repair mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the pin-order file and its generator |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points (generated by `flow/bumps.tcl`) and the open items |
| `doc/` | specification, interface specification, test description, testbench notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the four-state, scan shift and BIST checks, the chain check, the CI step runner and the bad cases of the project's own checks |
