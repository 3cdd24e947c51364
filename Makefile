# Klausen-JRX build: bench, flow stages and sign-off
SHELL := /bin/bash
CONFIG := signoff/jrx_chip.toml
OUT := build
SIGNOFF_JOBS ?= 8

.PHONY: help cases bench function mutants early check-floorplan check-floorplan-final ci signoff model-test bench-local bench-reset-probe

help:
	@echo "targets: cases bench function synth floorplan place early check-floorplan ci signoff"

# STIMULUS
cases:
	python3 tests/gen_cases.py

model-test:
	python3 -m unittest discover -s tests/model -t . -v

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench --out $(OUT)/signoff/function -j $(SIGNOFF_JOBS)

bench: function bench-local

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/signoff/mutants -j $(SIGNOFF_JOBS)

include flow/flow.mk
include flow/final.mk
include tests/power/power.mk

# SCAN SHIFT
SCAN_NETLIST ?= $(BUILD)/scan/$(TOP).v
SCAN_REPORT  ?= $(BUILD)/scan/scan_chains.rpt

.PHONY: scan-sim scan-sim-bad

scan-sim: $(SCAN_DB)
	taskset -c $(CPUS) python3 tests/scan/scan_shift.py $(SCAN_NETLIST) $(SCAN_REPORT) \
	  --build $(BUILD)/scan_sim/good --jobs $(THREADS)

# The shift test must fail on a netlist with one chain cut: exit 1 is a chain that does not shift,
# and 2 a test that could not run.
scan-sim-bad: $(SCAN_DB)
	@status=0; taskset -c $(CPUS) python3 tests/scan/scan_shift.py $(SCAN_NETLIST) $(SCAN_REPORT) \
	  --build $(BUILD)/scan_sim/cut --bad cut --jobs $(THREADS) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the shift test refused the cut chain, as it must"; \
	else echo "the shift test did not refuse the cut chain (exit $$status)"; exit 1; fi

# NETLIST CHECKS
CHECK_NETLIST ?= $(NETLIST)

.PHONY: xcheck xcheck-bad check-gating check-gating-bad

xcheck: $(CHECK_NETLIST)
	python3 tests/xcheck/run_xcheck.py $(CHECK_NETLIST) --out $(OUT)/xcheck

# The check must refuse a netlist whose host_valid flop has lost its reset.
xcheck-bad: $(CHECK_NETLIST)
	@mkdir -p $(OUT)/xcheck_bad
	@if python3 tests/xcheck/run_xcheck.py $(CHECK_NETLIST) --bad-reset --out $(OUT)/xcheck_bad > $(OUT)/xcheck_bad/run.log 2>&1; then \
	  echo "run_xcheck passed a netlist without the host_valid reset"; exit 1; fi
	@grep -q "^FAIL  host_valid " $(OUT)/xcheck_bad/xcheck.log || { tail -20 $(OUT)/xcheck_bad/run.log; exit 1; }
	@echo "run_xcheck refused the netlist without the host_valid reset, as it must"

check-gating: $(CHECK_NETLIST)
	python3 tests/gating/check_gating.py $(CHECK_NETLIST)

# The check must refuse a bypassed root gate, a leaf gate moved off its root, a bypassed master gate
# and a memory wrapper moved off its root gate.
check-gating-bad: $(CHECK_NETLIST)
	@mkdir -p $(OUT)/gating
	python3 tests/gating/check_gating.py $(CHECK_NETLIST) --bypass "u_core.u_clkrst.g_unit_gate[2].u_gate.u_cell" --out $(OUT)/gating/bypass.v
	python3 tests/gating/check_gating.py $(CHECK_NETLIST) --detach "u_core.u_fft.u_data_gate.u_cell" --out $(OUT)/gating/detach.v
	python3 tests/gating/check_gating.py $(CHECK_NETLIST) --bypass "u_core.u_clkrst.u_master_gate.u_cell" --out $(OUT)/gating/master.v
	python3 tests/gating/check_gating.py $(CHECK_NETLIST) --detach "u_core.u_sram_x.u_macro_gate.u_cell" --out $(OUT)/gating/wrapper.v
	@for bad in bypass:"u_core.u_fft: " detach:"u_core.u_fft: " master:"root gates of the cluster behind the master" \
	            wrapper:"root gates outside the clock cluster"; do \
	  name=$${bad%%:*}; rule=$${bad#*:}; \
	  if python3 tests/gating/check_gating.py $(OUT)/gating/$$name.v > $(OUT)/gating/$$name.log; then \
	    echo "check_gating passed the $$name netlist"; exit 1; fi; \
	  grep -q "^  FAIL  $$rule" $(OUT)/gating/$$name.log || { tail -5 $(OUT)/gating/$$name.log; exit 1; }; \
	  echo "check_gating refused the $$name netlist, as it must"; \
	done

# EARLY CHECKS ON THE PLACED DATABASE
early: scan
	signoff run $(CONFIG) -D build=$(notdir $(BUILD)) --early $(SCAN_DB) --out $(OUT)/signoff/early -j $(SIGNOFF_JOBS)

check-floorplan: place
	python3 flow/check_floorplan.py $(PLACED_ODB)

ci:
	bash .ci/steps.sh

# FULL SIGN-OFF
# The command's own checks, then the project's scripts on the final netlist and database. Each
# script runs whatever the others gave, and the target fails if any of them failed.
FINAL_NETLIST = $(BUILD)/final/$(TOP).v
OWN_CHECKS = scan-sim xcheck check-gating check-floorplan-final check-adc-window check-kit-antenna check-kit-topmetal power ir

check-floorplan-final: final
	python3 $(FLOW_DIR)/check_floorplan.py --chains $(FINAL_DB)

signoff: final views
	signoff run $(CONFIG) -D build=$(notdir $(BUILD)) --record --out $(OUT)/signoff/full -j $(SIGNOFF_JOBS) | tee $(OUT)/signoff/full.log; \
	status=$${PIPESTATUS[0]}; failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL_NETLIST) CHECK_NETLIST=$(FINAL_NETLIST) \
	    POWER_DB=$(FINAL_DB) POWER_SPEF=$(VIEWS_DIR)/$(TOP).typ.spef > $(OUT)/signoff/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "own check $$check: $$(tail -1 $(OUT)/signoff/$$check.log)"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	[ $$status -eq 0 ] && [ -z "$$failed" ]

# LOCAL BENCH BUILD (faster C++ optimization than sign-off's own build)
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_RUNS ?= spi resets bist bist_nohost disable detect full_load bist_stop rx_restart bist_reset bist_host_reset det_reset
BENCH_SOURCES = $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["bench"]["files"] + d["files"]))')

BENCH_MODELS = tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_pads.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_JOBS ?= 4
VERILATOR_BENCH = verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign fast --x-initial fast -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2 -j $(BENCH_JOBS)"

# The sign-off bench may not reach inside the design, so the SRAM enable
# monitor, which is bound to the macro models, and the clock monitor, which is
# bound to the clock cluster, go only into these builds.
SRAM_MONITOR = +define+SRAM_MONITOR +define+CLOCK_MONITOR tb/jrx_sram_monitor.sv tb/jrx_clock_monitor.sv

$(OUT)/bench/jrx_tb: $(BENCH_SOURCES) tb/jrx_sram_monitor.sv tb/jrx_clock_monitor.sv tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_pads.sv
	mkdir -p $(OUT)/bench
	$(VERILATOR_BENCH) --top-module jrx_tb -Mdir $(OUT)/bench -o jrx_tb $(SRAM_MONITOR) $(BENCH_SOURCES) $(BENCH_MODELS) \
	  > $(OUT)/bench.build.log

# The bench must ignore outputs before the first reset and still catch a strobe held over its release.
# The probe is built without the SRAM monitor: with the monitor's SPI decoder beside the probe's
# forces, Verilator 5.046 never wakes the SPI master for its first frame.
bench-reset-probe: $(BENCH_SOURCES) tb/jrx_reset_probe.sv
	$(VERILATOR_BENCH) --top-module jrx_reset_probe -Mdir $(OUT)/reset_probe -o probe $(BENCH_SOURCES) tb/jrx_reset_probe.sv \
	  $(BENCH_MODELS) > $(OUT)/reset_probe.build.log
	$(OUT)/reset_probe/probe +test=bist_nohost +period_ns=8.477 > $(OUT)/reset_probe/run.log 2>&1 || true
	grep -q "^PROBE 0 host words taken, 0 ADC errors, 1 strobe errors$$" $(OUT)/reset_probe/run.log
	@echo "reset probe: the bench ignored the outputs before reset and caught the strobe at the release"

# A bit held at one memory output through the first BIST of bist_nohost must show in BIST_RESULT as
# exactly that memory, with BIST_FAIL set, and the three BIST runs after its release must pass.
# Each fault is a build of its own (about a minute on two cores). FAULT_SOURCES can name a scratch
# copy of the RTL.
FAULT_DIR ?= $(OUT)/bist_fault
FAULT_SOURCES ?= $(BENCH_SOURCES)
BIST_FAULTS = h0:0001 h1:0002 h2:0004 h3:0008 c:0010 f0:0020 f1:0040 b0:0080 b1:0100 x:0200 qa:0400 qb:0400

.PHONY: bench-bist-fault

bench-bist-fault: $(FAULT_SOURCES) tb/jrx_bist_fault.sv
	@for fault in $(BIST_FAULTS); do \
	  name=$${fault%:*}; result=$${fault#*:}; dir=$(FAULT_DIR)/$$name; mkdir -p $$dir; \
	  $(VERILATOR_BENCH) --top-module jrx_bist_fault -Mdir $$dir -o probe +define+FAULT_$${name^^} \
	    $(FAULT_SOURCES) tb/jrx_bist_fault.sv $(BENCH_MODELS) > $$dir/build.log 2>&1 || exit 1; \
	  $$dir/probe +test=bist_nohost +period_ns=8.477 > $$dir/run.log 2>&1 || true; \
	  reads=$$(grep -c "BIST_RESULT reads " $$dir/run.log); \
	  right=$$(grep -c "BIST_RESULT reads $$result " $$dir/run.log); \
	  clean=$$(grep -c "BIST_RESULT reads 0000 " $$dir/run.log); \
	  flagged=$$(grep -c ": STATUS 000d without BIST_FAIL" $$dir/run.log); \
	  echo "$$name: of $$reads BIST_RESULT reads $$right gave $$result and $$clean gave 0000, BIST_FAIL in $$flagged"; \
	  [ $$reads -eq 4 ] && [ $$right -eq 1 ] && [ $$clean -eq 3 ] && [ $$flagged -eq 1 ] || exit 1; \
	  grep "BIST_RESULT reads " $$dir/run.log | head -1 | grep -q "host_clk stopped: BIST_RESULT reads $$result " || exit 1; \
	done
	@echo "each stuck bit was reported on its own memory only, and cleared by the next BIST"

# Every run with the SRAM monitor, which prints a line for each macro port.
bench-local: $(OUT)/bench/jrx_tb
	@failed=""; for run in $(BENCH_RUNS); do \
	  $(OUT)/bench/jrx_tb +test=$$run +period_ns=8.477 > $(OUT)/bench/$$run.log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(OUT)/bench/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  grep -E "^sram " $(OUT)/bench/$$run.log | sed "s/^/  /"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	echo "failed runs:$${failed:- none}"; [ -z "$$failed" ]

# Scratch copies of the RTL with one fault each, built like the bench: F0's read enable in
# write cycles, H1's write enable left high while idle, qb_req without reset, B0's gate test
# enable tied low and Q's port B gate open for either port's request (the RTL before befd0fd),
# and for the clock monitor the BIST unit's clock request held high, the master gate held open and
# a FIFO level that ignores the host's reads, so that the write side stays requested once drained.
# Each run must end with BENCH FAIL on the monitor's line for its fault.
.PHONY: bench-sram-bad
bench-sram-bad:
	python3 tb/sram_bad.py --out $(OUT)/sram_bad --jobs $(BENCH_JOBS)

# HOST RESET AT GATE LEVEL, OUTSIDE CI
# jrx_core synthesized to generic cells; every flop that takes host_rst_n through logic takes
# the fall a cycle apart from the others in the bist_host_reset run, and every BIST must end.
.PHONY: gate-host-reset

gate-host-reset:
	GATE_CORES=$(CPUS) python3 tb/host_reset_gate.py --out $(OUT)/gate_host_reset --jobs $(BENCH_JOBS)

# LONG RUNS OUTSIDE CI
# Run detect with its second receive session (the guard case, 26 more hops at
# ADC_DIV 12, about 25 s in all), and a 32-chip preamble and a 144-chip packet
# at ADC_DIV 60, 364 hops and about ten minutes. LONG_SOURCES can name a
# scratch copy of the RTL.
LONG_DIR ?= $(OUT)/bench_long
LONG_SOURCES ?= $(BENCH_SOURCES)
LONG_BAD_WORD ?= 100

.PHONY: bench-long bench-long-bad

$(LONG_DIR)/jrx_tb: $(LONG_SOURCES) tb/jrx_sram_monitor.sv tb/jrx_clock_monitor.sv tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_pads.sv
	mkdir -p $(LONG_DIR)
	$(VERILATOR_BENCH) --top-module jrx_tb -Mdir $(LONG_DIR) -o jrx_tb $(SRAM_MONITOR) $(LONG_SOURCES) $(BENCH_MODELS) \
	  > $(LONG_DIR)/build.log

bench-long: $(LONG_DIR)/jrx_tb
	/usr/bin/time -f "%e s wall" $(LONG_DIR)/jrx_tb +test=detect_guard +period_ns=8.477 > $(LONG_DIR)/detect_guard.log 2>&1 || true
	@grep -E "^(BENCH FAIL:|[0-9]+ checks,)|s wall$$" $(LONG_DIR)/detect_guard.log
	/usr/bin/time -f "%e s wall" $(LONG_DIR)/jrx_tb +test=long_packet +period_ns=8.477 > $(LONG_DIR)/long_packet.log 2>&1 || true
	@grep -E "^(note  long_packet:|BENCH FAIL:|[0-9]+ checks,)|s wall$$" $(LONG_DIR)/long_packet.log
	@grep -E "^BENCH (PASS|FAIL)$$" $(LONG_DIR)/detect_guard.log | tail -1 | grep -q "^BENCH PASS$$"
	@grep -E "^BENCH (PASS|FAIL)$$" $(LONG_DIR)/long_packet.log | tail -1 | grep -q "^BENCH PASS$$"

# The same run with one expected word wrong must end with BENCH FAIL at that word.
bench-long-bad: $(LONG_DIR)/jrx_tb
	$(LONG_DIR)/jrx_tb +test=long_packet +period_ns=8.477 +corrupt_word=$(LONG_BAD_WORD) > $(LONG_DIR)/long_packet_bad.log 2>&1 || true
	@grep -E "^BENCH (PASS|FAIL)$$" $(LONG_DIR)/long_packet_bad.log | tail -1 | grep -q "^BENCH FAIL$$"
	@grep -q "first difference at word $(LONG_BAD_WORD):" $(LONG_DIR)/long_packet_bad.log
	@echo "the long run refused the corrupted word $(LONG_BAD_WORD), as it must"
