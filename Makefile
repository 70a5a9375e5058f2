# SETTINGS
BUILD_DIR ?= build/vce
THREADS ?= 8
RTL_FILES ?= rtl/vce_pkg.sv $(filter-out rtl/vce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
GPL_TIMING_DRIVEN ?= 1
export BUILD_DIR THREADS RTL_FILES GPL_TIMING_DRIVEN

OPENROAD = openroad -no_init -exit -threads $(THREADS)
STAGE = flow/stage.sh
FLOW_COMMON = flow/settings.tcl flow/common.tcl
SDC_FILES = $(wildcard sdc/*.sdc sdc/*.tcl)

.PHONY: unit-timing all flow synth floorplan pdn scan gpl stitch place cts reorder hold grt drt final gds handoff report layout-image gds-image ci-flow check-floorplan check-floorplan-bad check-cells check-cells-bad early early-gpl pin-order power-sources ir-layers ir-layers-bad

all: flow

flow: place report layout-image

# FLOW STAGES
synth:
	@$(STAGE) synth $(BUILD_DIR)/synth.v flow/synth.tcl flow/settings.tcl $(RTL_FILES) -- \
	  yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/synth.hash flow/floorplan.tcl \
	  flow/outline.tcl flow/pin_order.txt $(FLOW_COMMON) -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/floorplan.hash flow/pdn.tcl flow/bumps.tcl \
	  $(FLOW_COMMON) -- $(OPENROAD) flow/pdn.tcl

scan: pdn
	@$(STAGE) scan $(BUILD_DIR)/scan.odb $(BUILD_DIR)/pdn.hash flow/scan_swap.tcl $(FLOW_COMMON) -- \
	  $(OPENROAD) flow/scan_swap.tcl

gpl: scan
	@$(STAGE) gpl $(BUILD_DIR)/gpl.odb $(BUILD_DIR)/scan.hash flow/global_place.tcl $(FLOW_COMMON) \
	  $(SDC_FILES) -- $(OPENROAD) flow/global_place.tcl

stitch: gpl
	@$(STAGE) stitch $(BUILD_DIR)/stitch.odb $(BUILD_DIR)/gpl.hash flow/scan_stitch.tcl $(FLOW_COMMON) -- \
	  $(OPENROAD) flow/scan_stitch.tcl

place: stitch
	@$(STAGE) place $(BUILD_DIR)/place.odb $(BUILD_DIR)/stitch.hash flow/place.tcl flow/scan_enable_tree.tcl $(FLOW_COMMON) \
	  $(SDC_FILES) -- $(OPENROAD) flow/place.tcl

cts: place
	@$(STAGE) cts $(BUILD_DIR)/cts.odb $(BUILD_DIR)/place.hash flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES) -- \
	  $(OPENROAD) flow/cts.tcl

# Each chain's flops are regrouped by clock-tree leaf, so that most shift hops see no skew.
reorder: cts
	@$(STAGE) reorder $(BUILD_DIR)/reorder.odb $(BUILD_DIR)/cts.hash flow/scan_reorder.tcl $(FLOW_COMMON) -- \
	  $(OPENROAD) flow/scan_reorder.tcl

# Hold repair, and setup repair when REPAIR_TIMING is 1, on the clocked placement.
hold: reorder
	@$(STAGE) hold $(BUILD_DIR)/hold.odb $(BUILD_DIR)/reorder.hash flow/hold.tcl flow/hold_fix.tcl $(FLOW_COMMON) $(SDC_FILES) -- \
	  $(OPENROAD) flow/hold.tcl

grt: hold
	@$(STAGE) grt $(BUILD_DIR)/grt.odb $(BUILD_DIR)/hold.hash flow/global_route.tcl $(FLOW_COMMON) \
	  $(SDC_FILES) -- $(OPENROAD) flow/global_route.tcl

# The router keeps the results of a batch of up to 1,024 workers until the batch ends, about 45 GB
# here. jemalloc returns that memory between batches, where glibc's arenas kept it and the run went
# to swap (Debian package libjemalloc2).
JEMALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
# A route resumed from a snapshot is tried again, up to three times in all, with the nets of the
# pins that stopped it on DRT-1231 opened (flow/detail_route.tcl).
drt: grt
	@test -f $(JEMALLOC) || { echo "drt: $(JEMALLOC) is missing (apt-get install libjemalloc2)"; exit 1; }
	@for attempt in 1 2 3; do \
	  LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true \
	    $(STAGE) drt $(BUILD_DIR)/route.odb $(BUILD_DIR)/grt.hash flow/detail_route.tcl flow/reopen_nets.tcl \
	    $(FLOW_COMMON) -- $(OPENROAD) flow/detail_route.tcl && exit 0; \
	  test -n "$$ROUTE_RESUME" || exit 1; \
	  pins=$$(flow/reopen_pins.sh $(BUILD_DIR)/drt.log $(BUILD_DIR)/drt_reopen.txt) || exit 1; \
	  echo "drt: attempt $$attempt stopped on $$pins pins without access points"; \
	done; exit 1

# Hold cells on the extracted routes, with the new cells' nets routed again incrementally. A run
# that stops on DRT-1231 is tried again in the same way as a resumed route (flow/eco.tcl).
eco: drt
	@for attempt in 1 2 3; do \
	  LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true \
	    $(STAGE) eco $(BUILD_DIR)/eco.odb $(BUILD_DIR)/drt.hash flow/eco.tcl flow/hold_fix.tcl flow/reopen_nets.tcl \
	    $(FLOW_COMMON) $(SDC_FILES) -- $(OPENROAD) flow/eco.tcl && exit 0; \
	  pins=$$(flow/reopen_pins.sh $(BUILD_DIR)/eco.log $(BUILD_DIR)/eco_reopen.txt) || exit 1; \
	  echo "eco: attempt $$attempt stopped on $$pins pins without access points"; \
	done; exit 1

final: eco
	@$(STAGE) final $(BUILD_DIR)/final.odb $(BUILD_DIR)/eco.hash flow/final.tcl $(FLOW_COMMON) -- \
	  $(OPENROAD) flow/final.tcl

PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef,$(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(PLATFORM)/lef/fakeram_256x128.lef,$(PLATFORM)/lef/fakeram7_64x256.lef,$(PLATFORM)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds,$(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds,$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
gds: final
	@$(STAGE) gds $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.hash flow/stream_gds.py -- \
	  $(PYTHON_EXE) flow/stream_gds.py lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  def=$(BUILD_DIR)/final.def lefs=$(GDS_LEFS) gds=$(GDS_CELLS) allow_empty=fakeram,fakeregfile out=$(BUILD_DIR)/final.gds

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF and the SDC come from the final stage; the timing models are
# written one corner a session.
handoff: gds
	@for corner in SS FF; do \
	  CORNER=$$corner $(STAGE) model_$$corner $(BUILD_DIR)/vce_$$corner.lib $(BUILD_DIR)/final.hash \
	    flow/timing_model.tcl $(FLOW_COMMON) $(SDC_FILES) -- $(OPENROAD) flow/timing_model.tcl || exit 1; \
	done
	mkdir -p $(BUILD_DIR)/handoff
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/vce.lef $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef \
	  $(BUILD_DIR)/vce_SS.lib $(BUILD_DIR)/vce_FF.lib flow/pin_order.txt $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/handoff/
	cp sdc/*.sdc sdc/clocks.tcl $(BUILD_DIR)/handoff/

# Each mode is timed in a session of its own, with only its own SDC read.
MODES = func shift capture mbist jtag
report: place
	@for mode in $(MODES); do \
	  MODE=$$mode $(STAGE) report_$$mode $(BUILD_DIR)/timing_place_$$mode.rpt $(BUILD_DIR)/place.hash \
	    flow/report_timing.tcl $(FLOW_COMMON) $(SDC_FILES) -- $(OPENROAD) flow/report_timing.tcl || exit 1; \
	done
	@head -qn 1 $(BUILD_DIR)/timing_place_*.rpt

layout-image: place
	@$(STAGE) layout_image $(BUILD_DIR)/place.png $(BUILD_DIR)/place.hash flow/layout_image.py -- \
	  $(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png

gds-image: gds
	@$(STAGE) gds_image $(BUILD_DIR)/final_gds.png $(BUILD_DIR)/gds.hash flow/gds_image.py -- \
	  $(PYTHON_EXE) flow/gds_image.py $(BUILD_DIR)/final.gds $(PLATFORM)/KLayout/asap7.lyp $(BUILD_DIR)/final_gds.png

# PIN ORDER
# Written once from the top's port list and committed. Rerun only to check that it still matches.
pin-order:
	tclsh flow/make_pin_order.tcl rtl/vce.sv > flow/pin_order.txt

# CHECKS
# What CI runs on every landing: the flow through global placement and scan stitching, the
# floorplan and chain checks with their bad cases, the cell check's bad case, and the early
# sign-off of the globally placed database.
ci-flow: gpl check-floorplan check-floorplan-bad stitch check-scan-stitch check-scan-bad check-cells-bad early-gpl

check-floorplan: gpl
	CHECK_DB=$(BUILD_DIR)/gpl.odb CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) flow/check_floorplan.tcl

# The bad case must be rejected for its wrong pin order, its wrong orientation and its die, not for
# failing to load.
check-floorplan-bad:
	@mkdir -p $(BUILD_DIR)
	@if CHECK_DEF=tests/cases/floorplan_bad/floorplan.def CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/check_floorplan_bad.log; echo "floorplan check passed a bad floorplan"; exit 1; \
	fi
	@grep -E "^FAIL" $(BUILD_DIR)/check_floorplan_bad.log
	@grep -q "^FAIL north pin .* is west of" $(BUILD_DIR)/check_floorplan_bad.log
	@grep -q "^FAIL macro .* planned" $(BUILD_DIR)/check_floorplan_bad.log
	@grep -q "^FAIL die .* against the frozen" $(BUILD_DIR)/check_floorplan_bad.log
	@echo "floorplan check rejected the bad case as expected"

# SLVT share and hold-buffer area of the final layout.
check-cells: final
	CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) flow/check_cells.tcl

# The bad case has too many SLVT cells and too much hold-buffer area, and must fail on both.
check-cells-bad:
	@mkdir -p $(BUILD_DIR)
	@if CHECK_DEF=tests/cases/cells_bad/cells.def $(OPENROAD) flow/check_cells.tcl > $(BUILD_DIR)/check_cells_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/check_cells_bad.log; echo "cell check passed a bad layout"; exit 1; \
	fi
	@grep -q "FAIL SLVT share" $(BUILD_DIR)/check_cells_bad.log
	@grep -q "FAIL hold-buffer area" $(BUILD_DIR)/check_cells_bad.log
	@echo "cell check rejected the bad case as expected"

early: place
	signoff run signoff/vce.toml --early $(BUILD_DIR)/place.odb --out build/signoff/early

early-gpl: gpl
	signoff run signoff/vce.toml --early $(BUILD_DIR)/gpl.odb --out build/signoff/early_gpl

# DROP PER LAYER
# The drop of each supply net split over the layers of the grid, in $(BUILD_DIR)/ir_layers.rpt.
# It reads the final layout unless IR_DB names another placed database.
IR_DB ?= $(BUILD_DIR)/final.odb
OPENROAD_PYTHON = openroad -python -no_init -no_splash -threads $(THREADS)
ir-layers:
	@mkdir -p $(BUILD_DIR)
	IR_DB=$(IR_DB) $(OPENROAD_PYTHON) flow/ir_layers.py

# The bad case puts one VDD feed point east of the die, and the script must stop on it.
ir-layers-bad:
	@mkdir -p $(BUILD_DIR)
	@if IR_DB=$(IR_DB) IR_SOURCES=tests/cases/ir_sources_bad/power_sources.toml IR_REPORT=$(BUILD_DIR)/ir_layers_bad.rpt \
	    $(OPENROAD_PYTHON) flow/ir_layers.py > $(BUILD_DIR)/ir_layers_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/ir_layers_bad.log; echo "drop script passed a feed point off the die"; exit 1; \
	fi
	@grep "^IR-LAYERS FAIL" $(BUILD_DIR)/ir_layers_bad.log
	@grep -q "^IR-LAYERS FAIL: VDD source M9 (600.000, 25.000) lies outside the die" $(BUILD_DIR)/ir_layers_bad.log
	@echo "drop script rejected the bad case as expected"

# BUMP SITES
# The drop analysis of signoff reads the bump feed points from this generated file, written by
# flow/bumps.tcl with the power grid. Rerun whenever the outline or the grid changes.
power-sources: pdn
	cp $(BUILD_DIR)/power_sources.toml signoff/power_sources.toml

# VERIFICATION AND SIGN-OFF
SIGNOFF = signoff run signoff/vce.toml

.PHONY: ci model bench rate-placements mutants fourstate fourstate-bad bist-unit bist-unit-before signoff

# The test command of the README: every CI step, ending with the count of steps that passed.
ci:
	bash tests/ci.sh

# Murphi models of the retire and ring-write ordering; run outside CI, each under five minutes.
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	MODEL_BUILD=build/model bash model/murphi/run.sh

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# The workload run at fifteen ring placements, both windows held to 4.0 cycles a request; outside CI.
rate-placements:
	bash tests/rate/run.sh build/rate

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

fourstate:
	bash tests/fourstate/run.sh

# The four-state check must reject a copy of the RTL in which csr_bvalid has lost its reset:
# run.sh bad exits 0 only when the check fails on that copy, and it must fail on csr_bvalid.
fourstate-bad:
	@mkdir -p build
	bash tests/fourstate/run.sh bad > build/fourstate_bad.log 2>&1 || { cat build/fourstate_bad.log; exit 1; }
	@grep -q "^unknown csr_bvalid" build/fourstate_bad.log
	@echo "four-state check rejected the bad case as expected"

# The TAP, the BIST controller and one collar with a stuck-at cell, around core resets and TAP
# updates whose two bits reach clk a cycle apart.
BIST_UNIT_BUILD ?= build/bist_unit
bist-unit:
	bash tests/bist_unit/run.sh current $(BIST_UNIT_BUILD)/current

# The same testbench on the BIST units of commit 9c66957 must fail, and on each of its three cases.
bist-unit-before:
	@mkdir -p $(BIST_UNIT_BUILD)
	@if bash tests/bist_unit/run.sh before $(BIST_UNIT_BUILD)/before > $(BIST_UNIT_BUILD)/before.log 2>&1; then \
	  cat $(BIST_UNIT_BUILD)/before.log; echo "BIST-UNIT-BEFORE FAIL: the testbench passed on the RTL of 9c66957"; exit 1; \
	fi
	@grep -E "^(FAIL|BIST-UNIT)" $(BIST_UNIT_BUILD)/before.log
	@grep -q "^FAIL case 1:" $(BIST_UNIT_BUILD)/before.log && grep -q "^FAIL case 2:" $(BIST_UNIT_BUILD)/before.log && \
	  grep -q "^FAIL case 3:" $(BIST_UNIT_BUILD)/before.log || { \
	  echo "BIST-UNIT-BEFORE FAIL: the testbench did not fail on cases 1, 2 and 3 at 9c66957"; exit 1; }
	@echo "BIST-UNIT-BEFORE PASS: the testbench failed on cases 1, 2 and 3 at 9c66957"

# The whole sign-off on the routed layout, and the project's own scripts on the final layout and
# netlist. Every part runs even when an earlier one fails.
signoff: gds
	@status=0; \
	$(SIGNOFF) --out build/signoff/vce || status=1; \
	for check in check-cells check-scan scan-sim mbist-sim fourstate-netlist; do \
	  $(MAKE) $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# UNIT DEPTH
# make unit-timing UNIT=vce_walker: one unit mapped alone and timed at SS with no wires.
UNIT ?= vce_walker
unit-timing:
	mkdir -p $(BUILD_DIR)/units
	BUILD_DIR=$(BUILD_DIR)/units UNIT=$(UNIT) yosys -c flow/unit_synth.tcl > $(BUILD_DIR)/units/$(UNIT)_synth.log 2>&1
	BUILD_DIR=$(BUILD_DIR)/units UNIT=$(UNIT) $(OPENROAD) flow/unit_timing.tcl > $(BUILD_DIR)/units/$(UNIT)_timing.log 2>&1
	head -1 $(BUILD_DIR)/units/$(UNIT)_timing.rpt
	grep -m1 "cells" $(BUILD_DIR)/units/$(UNIT)_cells.rpt

# SCAN AND MEMORY BIST
# The scan and BIST simulations run on the routed netlist unless NETLIST names another one.
# A stage's netlist from its database, for the netlist checks before the final stage exists
# (make netlist NETLIST_STAGE=grt, then NETLIST=$(BUILD_DIR)/grt.v).
NETLIST_STAGE ?= grt
netlist:
	@test -f $(BUILD_DIR)/$(NETLIST_STAGE).odb || { echo "netlist: $(BUILD_DIR)/$(NETLIST_STAGE).odb is missing"; exit 1; }
	NETLIST_STAGE=$(NETLIST_STAGE) $(OPENROAD) flow/write_netlist.tcl

NETLIST ?= $(BUILD_DIR)/final.v
CHAINS ?= $(BUILD_DIR)/scan_chains.txt

.PHONY: netlist scan-sim scan-sim-bad check-scan check-scan-stitch check-scan-reorder check-scan-bad mbist-sim fourstate-netlist fourstate-seeds

scan-sim:
	bash tests/scan/run.sh $(NETLIST) $(CHAINS) build/scan_sim

# The bad case moves one scan input of chain 7 onto the net of chain 8, and the simulation
# must then fail on chain 7 alone.
scan-sim-bad:
	@mkdir -p build/scan_sim_bad
	python3 tests/scan/break_chain.py $(NETLIST) $(CHAINS) build/scan_sim_bad/netlist.v
	@if bash tests/scan/run.sh build/scan_sim_bad/netlist.v $(CHAINS) build/scan_sim_bad > build/scan_sim_bad.log 2>&1; then \
	  cat build/scan_sim_bad.log; echo "SCAN-SIM-BAD FAIL: the broken chain passed"; exit 1; \
	fi
	@grep -E "^(FAIL|SCAN-SIM)" build/scan_sim_bad.log
	@grep -q "^SCAN-SIM FAIL: 1 of 24 chains" build/scan_sim_bad.log && grep -q "^FAIL chain 7:" build/scan_sim_bad.log || { \
	  echo "SCAN-SIM-BAD FAIL: the simulation did not fail on chain 7 alone"; exit 1; }
	@echo "SCAN-SIM-BAD PASS: the simulation rejected broken chain 7"

check-scan:
	python3 tests/scan/chains.py check $(CHAINS) $(NETLIST)

# The chains as stitched, before placement repair adds buffers to them.
check-scan-stitch: stitch
	python3 tests/scan/chains.py check $(BUILD_DIR)/scan_chains_stitch.txt $(BUILD_DIR)/stitch.v

# The reordered chains on the clocked placement.
check-scan-reorder: reorder
	python3 tests/scan/chains.py check $(CHAINS) $(BUILD_DIR)/reorder.v

check-scan-bad:
	@mkdir -p build
	@if python3 tests/scan/chains.py check tests/cases/check_scan_bad/scan_chains.txt tests/cases/check_scan_bad/netlist.v \
	    > build/check_scan_bad.log 2>&1; then \
	  cat build/check_scan_bad.log; echo "CHECK-SCAN-BAD FAIL: the chain check passed a bad chain list"; exit 1; \
	fi
	@cat build/check_scan_bad.log
	@grep -q "^FAIL 23 chains, not 24" build/check_scan_bad.log
	@grep -q "^FAIL chain 1 passes from ctrl_clk .* with no lockup latch" build/check_scan_bad.log
	@grep -q "^FAIL chain 2 ends on the synchronizer first stage u_tap_sync/meta" build/check_scan_bad.log
	@grep -q "^FAIL chain 3 ends on the synchronizer first stage u_rst_core/stage1_reg" build/check_scan_bad.log
	@grep -q "^FAIL lengths 3 to 4 differ" build/check_scan_bad.log
	@grep -q "^FAIL chain 4 element 1 u_walker/chain4_bit1_reg takes its scan input from chain5_q0" build/check_scan_bad.log
	@grep -q "^FAIL flop u_walker/orphan_reg .* is on no chain" build/check_scan_bad.log
	@test $$(grep -c "^FAIL" build/check_scan_bad.log) -eq 7
	@echo "CHECK-SCAN-BAD PASS: the chain check rejected every fault of the bad case"

mbist-sim:
	bash tests/mbist/run.sh $(NETLIST) build/mbist_sim

fourstate-netlist:
	sh tests/fourstate/run.sh netlist $(NETLIST)

# Two-state companion of the netlist four-state check: with every flop started at random under four
# seeds, the control outputs after reset must be the same. It tells a real unknown from the
# pessimism of gates whose inputs reconverge, and does not replace the four-state check.
fourstate-seeds:
	bash tests/fourstate/seeds.sh $(NETLIST) build/fourstate_seeds
