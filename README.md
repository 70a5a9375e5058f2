# Mbira-VCE

Mbira-VCE is the virtio-crypto request engine of a DPU's crypto-offload tile. It takes data requests from 64 split virtqueues of one PCIe Gen5 x16 host port, walks their descriptor chains over a 512-bit AXI4 read port, parses the cipher, chained, hash, MAC and AEAD headers, looks up the session, and sends 256-bit commands to the tile's shared cipher and digest engines. Completions come back out of order and are retired in order per queue as status bytes and used-ring elements over a 512-bit AXI4 write port. It is one flat ASAP7 block at 1.0 GHz with ten SRAM macros, full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![placed layout](doc/images/layout.png)

The design is not signed off. It has been taken through detailed placement; scan stitching, clock tree, routing and the whole sign-off run have not been done yet. What is open stands in `signoff/pending` and `tb/pending` with its figure. The layout picture is the placed design (`flow/layout_image.py`, run 006).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| header beat to engine command, uncontended | at most 12 cycles | 9 | bench test=latency, runs/004 |
| sustained rate | at most 4.0 cycles a request | 4.657, missed | bench test=workload, runs/004 |
| mutants caught | 85% of 30, 70% of 20 in control logic | 83% (25 of 30), missed; control draw passes | runs/005 |
| clock, setup at SS in func | 1.0 GHz, WNS no worse than -50 ps after placement | -1,594 ps, missed | runs/006 |
| planned size | 100,000 cells (size check: 1.5 times) | 310,882 cells by unit, missed | runs/002 |
| starting utilization | 53% | 53.06% at floorplan | runs/006 |
| outline | 2:1 | 493.3 x 251.65 um die | runs/006 |
| SLVT share | at most 28% of cells | 0.0% (5 cells) after placement | runs/006 |
| four-state reset check | no control output unknown after reset | passes, bad case rejected | runs/003 |
| scan chains | 24, within 2% | not stitched yet | |
| hold buffers | under 8% of cell area | no clock tree yet | |
| static IR drop | 2.4% at workload power | not run yet | |
| input and output budgets | AXI4 400 ps, engines 500, notifications 450, AXI4-Lite 900, TAP 8 ns | set in the SDC of every mode; early sign-off passes | `signoff run --early` on gpl.odb |

Timing and power figures rest on the SRAMs' typical-only Liberty, derated by 10%, and are estimates.

## Building

The flow runs from this checkout with the installed tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (Debian's package) and the machine's `signoff` command, which is the project's sign-off and is needed for `make ci` and `make signoff`. The ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, the four-state reset check and its bad case, and the flow through global placement with the floorplan check, its bad case and `signoff run --early`; ends with `ci: N passed, M failed` |
| `make synth floorplan pdn scan gpl place report` | the flow stage by stage, one checkpoint each under `build/vce/`; a stage is redone when the content of its inputs changes |
| `make model` | the Murphi models of the retire and ring-write ordering (outside CI) |
| `make bench`, `make mutants` | the testbench and the mutant check through sign-off |
| `make signoff` | the whole sign-off run |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from committed files.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vce` is the top |
| `tb/`, `model/` | the self-checking testbench, the reference model, the macro simulation models and the Murphi models |
| `sdc/` | constraints of the modes func, shift, capture, mbist and jtag |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the pin-order file and its generator |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the four-state reset check, the CI step runner and the bad cases of the project's own checks |
