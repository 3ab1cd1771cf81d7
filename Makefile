# ==============================================================================
# Makefile : Skiff-WLD build, test and sign-off targets
# ==============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/skiff_wld.toml
PYTHON  ?= python3

include flow/flow.mk
include flow/handoff.mk
include scripts/netlist_sim/netlist_sim.mk

.PHONY: ci cases test-model bench mutants early signoff signoff-steps clean picture four-state clock-report \
        signoff-run signoff-ir-mbist check-final formal-m110 formal-m100 entropy-rate mbist-races \
        tracker-sim short-edges short-edges-test

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/generate_cases.py

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# ------------------------------------------------------------------------------
# Sign-off groups run in CI
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(FLOW_CORES) --out build/signoff/mutants

early:
	signoff run $(CONFIG) --early $(FLOW_ODB) --out build/signoff/early

ci:
	$(MAKE) test-model
	$(MAKE) entropy-rate
	$(MAKE) tracker-sim
	$(MAKE) mbist-races
	$(MAKE) short-edges-test
	$(MAKE) mutants FLOW_CORES=8
	$(MAKE) flow-place FLOW_CORES=8
	$(MAKE) early

# ------------------------------------------------------------------------------
# Copy and hit rate with an entropy image
# ------------------------------------------------------------------------------

RATE_WORK    = build/entropy_rate
RATE_JOBS   ?= 2
RATE_RTL     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RATE_SOURCES = models/fakeram_256x128.v models/fakeram7_2048x39.v models/fakeram7_256x32.v \
               models/sram_model.v scripts/netlist_sim/icg_cells.v $(RATE_RTL) \
               tb/skiff_wld_tb.sv tb/copy_rate_probe.sv

# The bench's Verilator options. The C++ is built at -O0, because at -O1 the
# testbench's main process alone takes half an hour to compile, and the runs
# take seconds to minutes either way.
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
                  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
                  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
                  --top-module skiff_wld_tb -I$(CURDIR) -Itb -Irtl

# The stall probe is bound into the testbench
entropy-rate:
	mkdir -p $(RATE_WORK)
	$(BENCH_VERILATOR) -j $(RATE_JOBS) --build-jobs $(RATE_JOBS) -Mdir $(RATE_WORK)/obj \
	  $(RATE_SOURCES) > $(RATE_WORK)/build.log 2>&1 || { tail -20 $(RATE_WORK)/build.log; exit 1; }
	set -o pipefail; $(RATE_WORK)/obj/Vskiff_wld_tb +verilator+seed+1 +test=copy_rate \
	  +period_ns=1.25 | tee $(RATE_WORK)/run.log | grep -E '^(FIGURE|PROBE|BENCH|ERROR)'
	grep -q '^BENCH PASS' $(RATE_WORK)/run.log
	awk '$$1 == "FIGURE" && $$2 == "entropy_copy_pixels_per_cycle" { rate = $$3; seen++ } \
	     $$1 == "FIGURE" && $$2 == "entropy_copy_cost" { cost = $$3; seen++ } \
	     $$1 == "FIGURE" && $$2 == "entropy_short_copy_cost" { short = $$3; seen++ } \
	     END { if (seen != 3) { print "entropy-rate: FAIL, figures missing"; exit 1 } \
	           if (rate < 1.0 || cost > 1.0 || short > 1.0) { \
	             printf "entropy-rate: FAIL, %s pixels a cycle (at least 1.0), copy cost %s, short copy cost %s (at most 1.0)\n", \
	                    rate, cost, short; exit 1 } \
	           printf "entropy-rate: PASS, %s pixels a cycle, copy cost %s, short copy cost %s\n", rate, cost, short }' \
	  $(RATE_WORK)/run.log

# ------------------------------------------------------------------------------
# Group tracker alone, random images against a reference of each pixel's group
# ------------------------------------------------------------------------------

TRACKER_WORK   = build/tracker_sim
TRACKER_JOBS  ?= 4
TRACKER_SEEDS ?= 12
TRACKER_IMAGES ?= 20000

tracker-sim:
	mkdir -p $(TRACKER_WORK)/logs
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs $(TRACKER_JOBS) \
	  -Mdir $(TRACKER_WORK)/obj --top-module group_tracker_tb tb/group_tracker_tb.sv rtl/group_tracker.sv \
	  > $(TRACKER_WORK)/build.log 2>&1 || { tail -20 $(TRACKER_WORK)/build.log; exit 1; }
	rm -f $(TRACKER_WORK)/logs/*.log
	seq 1 $(TRACKER_SEEDS) | xargs -P $(TRACKER_JOBS) -I{} sh -c \
	  '$(TRACKER_WORK)/obj/Vgroup_tracker_tb +seed={} +images=$(TRACKER_IMAGES) +max_pixels=60000 \
	   > $(TRACKER_WORK)/logs/seed{}.log 2>&1'
	@passed=$$(grep -lx PASS $(TRACKER_WORK)/logs/seed*.log | wc -l); \
	grep -h '^seed' $(TRACKER_WORK)/logs/seed*.log; \
	if [ "$$passed" -ne $(TRACKER_SEEDS) ]; then \
	  echo "tracker-sim: FAIL, $$passed of $(TRACKER_SEEDS) seeds passed"; exit 1; fi; \
	echo "tracker-sim: PASS, $(TRACKER_SEEDS) seeds"

# ------------------------------------------------------------------------------
# MBIST races and the cache after a run (not a sign-off bench run)
# ------------------------------------------------------------------------------

RACES_WORK  = build/mbist_races
RACES_JOBS ?= 2

mbist-races:
	mkdir -p $(RACES_WORK)
	$(BENCH_VERILATOR) -j $(RACES_JOBS) --build-jobs $(RACES_JOBS) -Mdir $(RACES_WORK)/obj \
	  $(filter-out tb/copy_rate_probe.sv,$(RATE_SOURCES)) \
	  > $(RACES_WORK)/build.log 2>&1 || { tail -20 $(RACES_WORK)/build.log; exit 1; }
	set -o pipefail; $(RACES_WORK)/obj/Vskiff_wld_tb +verilator+seed+1 +test=mbist_races \
	  +period_ns=1.25 | tee $(RACES_WORK)/run.log | grep -E '^(RACE|BENCH|ERROR|stopping)'
	grep -q '^BENCH PASS' $(RACES_WORK)/run.log

# ------------------------------------------------------------------------------
# Proofs of mutant 110 (about 36 minutes, two solver processes at most)
# ------------------------------------------------------------------------------

FORMAL_M110 = build/formal/m110

formal-m110:
	mkdir -p $(FORMAL_M110)
	$(PYTHON) formal/m110/mutate.py rtl/backref_engine.sv $(FORMAL_M110)/backref_engine_m110.sv
	cd formal/m110 && sby -f -d ../../$(FORMAL_M110)/engine_prove engine.sby prove
	cd formal/m110 && sby -f -d ../../$(FORMAL_M110)/engine_cover engine.sby cover
	cd formal/m110 && sby -f -d ../../$(FORMAL_M110)/front front.sby
	cd formal/m110 && yosys -q -l ../../$(FORMAL_M110)/parser.log parser.ys
	cd formal/m110 && sby -f -d ../../$(FORMAL_M110)/staging_prove staging.sby prove
	cd formal/m110 && sby -f -d ../../$(FORMAL_M110)/staging_cover staging.sby cover
	cd formal/m110 && sby -f -d ../../$(FORMAL_M110)/march_prove march.sby prove
	cd formal/m110 && sby -f -d ../../$(FORMAL_M110)/march_cover march.sby cover

# ------------------------------------------------------------------------------
# Proofs of mutant 100 (about 2 minutes, one solver process at a time)
# ------------------------------------------------------------------------------

FORMAL_M100 = build/formal/m100

# The control tasks carry a wrong claim or a mutation that reaches the ports,
# and pass only when their check fails.
formal-m100:
	mkdir -p $(FORMAL_M100)
	$(PYTHON) formal/m100/mutate.py rtl/bit_reader.sv $(FORMAL_M100)/bit_reader_m100.sv
	$(PYTHON) formal/m100/mutate.py --control rtl/bit_reader.sv $(FORMAL_M100)/control/bit_reader_m100.sv
	cd formal/m100 && sby -f -d ../../$(FORMAL_M100)/reader_prove reader.sby prove
	cd formal/m100 && sby -f -d ../../$(FORMAL_M100)/reader_control reader.sby control
	cd formal/m100 && sby -f -d ../../$(FORMAL_M100)/reader_start_control reader.sby start_control
	cd formal/m100 && sby -f -d ../../$(FORMAL_M100)/front_prove front.sby prove
	cd formal/m100 && sby -f -d ../../$(FORMAL_M100)/front_control front.sby control
	cd formal/m100 && sby -f -d ../../$(FORMAL_M100)/front_cover front.sby cover

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
FINAL_ODB      = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF     = $(FLOW_RESULTS)/6_final.spef

# Every step runs even after a failure, so that one pass lists every miss.
SIGNOFF_STEPS  = signoff-run signoff-ir-mbist check-final short-edges clock-report \
                 scan-sim mbist-sim four-state handoff handoff-load-test

# The ECO stages start from the global route: the clock stage mends the port
# registers' clock and routes the layout, the others mend setup and the last
# hold misses, and the steps judge the result.
signoff:
	$(MAKE) flow-grt FLOW_CORES=8
	$(MAKE) flow-eco-clock FLOW_CORES=8
	$(MAKE) flow-eco-setup FLOW_CORES=8
	$(MAKE) flow-eco-hold FLOW_CORES=8
	$(MAKE) signoff-steps FLOW_VARIANT=eco

# The steps alone, on a finished variant (FLOW_VARIANT=base for the layout before the ECO stage)
signoff-steps:
	@mkdir -p build/signoff
	@rm -f build/signoff/steps.txt
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step" >> build/signoff/steps.txt; \
	done
	@cat build/signoff/steps.txt
	@! grep -q FAIL build/signoff/steps.txt

signoff-run:
	signoff run $(CONFIG) -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full

signoff-ir-mbist:
	signoff run $(CONFIG) -D variant=$(FLOW_VARIANT) -D activity=power_mbist --only power,ir -j $(SIGNOFF_CORES) --out build/signoff/ir_mbist

check-final:
	$(MAKE) flow-check FLOW_ODB=$(FINAL_ODB)

# Gaps at short edges on M1 to M3 over the whole final GDS, by the design
# rule manual's own edge lengths (scripts/short_edges.py says why)
FINAL_GDS      = $(FLOW_RESULTS)/6_final.gds

short-edges:
	@mkdir -p build/signoff
	klayout -b -r scripts/short_edges.py -rd gds=$(FINAL_GDS) -rd report=build/signoff/short_edges.txt

short-edges-test:
	rm -rf build/short_edges
	klayout -b -r tests/short_edges/make_cases.py -rd out=build/short_edges
	$(PYTHON) tests/short_edges/run_cases.py build/short_edges

clock-report:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    CLOCK_CORNER=$$corner CLOCK_ODB=$(abspath $(FINAL_ODB)) CLOCK_SPEF=$(abspath $(FINAL_SPEF)) || exit 1; \
	done

four-state:
	$(PYTHON) scripts/four_state/four_state.py

clean:
	rm -rf build/flow build/signoff build/handoff build/dft build/four_state

# ------------------------------------------------------------------------------
# Layout picture (runs/ keeps the committed copy)
# ------------------------------------------------------------------------------

PICTURE_ODB ?= $(FLOW_ODB)
PICTURE     ?= build/layout.png

picture:
	IMAGE_ODB=$(PICTURE_ODB) IMAGE_TXT=build/layout.txt openroad -no_init -exit scripts/layout_dump.tcl
	$(PYTHON) scripts/layout_image.py build/layout.txt $(PICTURE) 900
