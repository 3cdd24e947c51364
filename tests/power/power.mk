# POWER AND STATIC IR
# Included after flow/flow.mk, whose BUILD, TOP, FLOW_DIR, CPUS, THREADS, SDC and stamp it uses.
POWER_OUT   ?= $(BUILD)/power
POWER_DB    ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).odb $(BUILD)/route/$(TOP).odb $(BUILD)/grt/$(TOP).odb \
                 $(BUILD)/cts/$(TOP).odb $(BUILD)/scan/$(TOP).odb $(BUILD)/place/$(TOP).odb))
POWER_SPEF  ?= $(wildcard $(BUILD)/final/$(TOP).spef)
comma       := ,
POWER_CPU   ?= $(firstword $(subst -, ,$(subst $(comma), ,$(CPUS))))
POWER_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAMS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                 RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                 RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
POWER_MODELS := tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_pads.sv tests/power/jrx_power_stubs.sv
POWER_BENCH  := tb/jrx_spi_master.sv tb/jrx_adc_model.sv tb/jrx_host_reader.sv
POWER_TB     := tests/power/jrx_power.vlt tests/power/jrx_power_main.cpp tests/power/jrx_power_tb.sv
POWER_WORKLOADS := full_load one_live disabled
POWER_ENV = CORNERS=typ FLOW_DIR=$(FLOW_DIR) TOP=$(TOP) THREADS=$(THREADS) SDC=$(SDC) \
            SAIF_SCOPE=jrx_power_tb/dut POWER_DB=$(POWER_DB) SPEF=$(POWER_SPEF)

.PHONY: power-sim power power-budget power-budget-bad ir power-check-bad ir-check-bad

power-sim: $(foreach workload,$(POWER_WORKLOADS) polyphase,$(POWER_OUT)/activity/$(workload).saif)

# GATE NETLIST AND CELL MODELS
$(POWER_OUT)/db.md5: FORCE
	@test -f "$(POWER_DB)" || { echo "no database for power: $(POWER_DB)"; exit 1; }
	@$(call stamp,$(POWER_DB) $(POWER_SPEF))

$(POWER_OUT)/$(TOP).v: $(POWER_OUT)/db.md5 tests/power/write_netlist.tcl
	POWER_DB=$(POWER_DB) NETLIST=$@ $(OPENROAD) tests/power/write_netlist.tcl > $(POWER_OUT)/netlist.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/netlist.log; exit 1; }

$(POWER_OUT)/cells.v: $(POWER_OUT)/$(TOP).v tests/power/cell_models.py $(POWER_MODELS)
	python3 tests/power/cell_models.py $(POWER_LIB) $@ --models $(POWER_MODELS) --netlist $<

# GATE-LEVEL SIMULATION
$(POWER_OUT)/sim/jrx_power_tb: $(POWER_OUT)/$(TOP).v $(POWER_OUT)/cells.v $(POWER_TB) $(POWER_BENCH) $(POWER_MODELS)
	mkdir -p $(@D)
	taskset -c $(CPUS) verilator --cc --exe --build --timing -j $(THREADS) --trace-saif --trace-underscore \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-assign fast --x-initial fast \
	  --output-split-ctrace 5000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --top-module jrx_power_tb -Mdir $(@D) -o jrx_power_tb $(POWER_TB) $(POWER_BENCH) $(POWER_MODELS) \
	  $(POWER_OUT)/cells.v $(POWER_OUT)/$(TOP).v $(POWER_SRAMS) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(POWER_OUT)/activity/%.saif: $(POWER_OUT)/sim/jrx_power_tb tests/cases/full_load/setup.hex
	mkdir -p $(@D)
	taskset -c $(POWER_CPU) $< +workload=$(if $(filter polyphase,$*),full_load,$*) \
	  +window=$(if $(filter polyphase,$*),polyphase,hop) +saif=$@.part > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.part $@
	@grep -E "^(WINDOW|wall time)" $(@D)/$*.log

# POWER BY WORKLOAD
$(POWER_OUT)/reports/%.power.json: $(POWER_OUT)/activity/%.saif $(FLOW_DIR)/power.tcl $(POWER_OUT)/db.md5
	mkdir -p $(@D)
	$(POWER_ENV) WORKLOAD=$* STAGE_DIR=$(@D) SAIF=$< $(OPENROAD) $(FLOW_DIR)/power.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

power: $(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/reports/$(workload).power.json) tests/power/power_table.py
	python3 tests/power/power_table.py $(POWER_OUT)/reports --markdown $(POWER_OUT)/power_table.md

# POWER BY CLOCK GROUP
# BUDGET_ACTIVITY can name the activity of an earlier run, to measure its database again.
BUDGET_OUT      ?= $(POWER_OUT)/budget
BUDGET_ACTIVITY ?= $(POWER_OUT)/activity

$(BUDGET_OUT)/%.budget.tsv: $(BUDGET_ACTIVITY)/%.saif tests/power/clock_budget.tcl
	mkdir -p $(@D)
	$(POWER_ENV) WORKLOAD=$* STAGE_DIR=$(@D) SAIF=$< $(OPENROAD) tests/power/clock_budget.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

power-budget: $(foreach workload,$(POWER_WORKLOADS),$(BUDGET_OUT)/$(workload).budget.tsv) tests/power/clock_budget.py
	python3 tests/power/clock_budget.py $(BUDGET_OUT) --markdown $(BUDGET_OUT)/budget.md

# The budget must refuse an activity file whose scope names no chip.
power-budget-bad: $(BUDGET_OUT)/full_load.budget.tsv $(BUDGET_OUT)/one_live.budget.tsv
	rm -rf $(BUDGET_OUT)/fault && mkdir -p $(BUDGET_OUT)/fault
	sed 's/^ (INSTANCE jrx_power_tb$$/ (INSTANCE jrx_power_bench/' $(BUDGET_ACTIVITY)/disabled.saif \
	  > $(BUDGET_OUT)/fault/disabled.saif
	cp $(BUDGET_OUT)/full_load.* $(BUDGET_OUT)/one_live.* $(BUDGET_OUT)/fault/
	$(POWER_ENV) WORKLOAD=disabled STAGE_DIR=$(BUDGET_OUT)/fault SAIF=$(BUDGET_OUT)/fault/disabled.saif \
	  $(OPENROAD) tests/power/clock_budget.tcl > $(BUDGET_OUT)/fault/disabled.log 2>&1 || true
	@if python3 tests/power/clock_budget.py $(BUDGET_OUT)/fault; then \
	  echo "clock_budget passed an activity file that annotates nothing"; exit 1; \
	else echo "clock_budget refused the activity file that annotates nothing, as it must"; fi

# STATIC IR AT THE POLYPHASE WINDOW
$(POWER_OUT)/ir/VDD.ir.rpt: $(POWER_OUT)/activity/polyphase.saif $(FLOW_DIR)/ir.tcl $(POWER_OUT)/db.md5
	mkdir -p $(@D)
	$(POWER_ENV) STAGE_DIR=$(@D) SAIF=$< $(OPENROAD) $(FLOW_DIR)/ir.tcl > $(@D)/ir.log 2>&1 \
	  || { tail -20 $(@D)/ir.log; exit 1; }

ir: $(POWER_OUT)/ir/VDD.ir.rpt tests/power/ir_map.py
	python3 tests/power/ir_map.py $(POWER_OUT)/ir --supply 1.2 --limit 1.6

# CHECKS
# With limits loose enough for the measured reports to pass, the power check must still refuse the
# full-load activity given as the idle one, and an activity file whose scope names no chip.
POWER_LOOSE := --limit one_live=0.99 --limit disabled=0.99

power-check-bad: $(POWER_OUT)/reports/full_load.power.json $(POWER_OUT)/reports/one_live.power.json \
                 $(POWER_OUT)/reports/disabled.power.json
	python3 tests/power/power_table.py $(POWER_OUT)/reports $(POWER_LOOSE)
	rm -rf $(POWER_OUT)/fault && mkdir -p $(POWER_OUT)/fault/swap $(POWER_OUT)/fault/broken
	cp $(POWER_OUT)/reports/full_load.* $(POWER_OUT)/reports/one_live.* $(POWER_OUT)/fault/swap/
	$(POWER_ENV) WORKLOAD=disabled STAGE_DIR=$(POWER_OUT)/fault/swap SAIF=$(POWER_OUT)/activity/full_load.saif \
	  $(OPENROAD) $(FLOW_DIR)/power.tcl > $(POWER_OUT)/fault/swap/disabled.log 2>&1 || true
	@if python3 tests/power/power_table.py $(POWER_OUT)/fault/swap $(POWER_LOOSE); then \
	  echo "power_table passed the full-load activity as the idle one"; exit 1; \
	else echo "power_table refused the swapped activity, as it must"; fi
	sed 's/^ (INSTANCE jrx_power_tb$$/ (INSTANCE jrx_power_bench/' $(POWER_OUT)/activity/disabled.saif \
	  > $(POWER_OUT)/fault/broken/disabled.saif
	cp $(POWER_OUT)/reports/full_load.* $(POWER_OUT)/reports/one_live.* $(POWER_OUT)/fault/broken/
	$(POWER_ENV) WORKLOAD=disabled STAGE_DIR=$(POWER_OUT)/fault/broken SAIF=$(POWER_OUT)/fault/broken/disabled.saif \
	  $(OPENROAD) $(FLOW_DIR)/power.tcl > $(POWER_OUT)/fault/broken/disabled.log 2>&1 || true
	@if python3 tests/power/power_table.py $(POWER_OUT)/fault/broken $(POWER_LOOSE); then \
	  echo "power_table passed an activity file that annotates nothing"; exit 1; \
	else echo "power_table refused the broken activity file, as it must"; fi

# The IR check must refuse a drop over a limit set below the measured one, and a rail without results.
ir-check-bad: $(POWER_OUT)/ir/VDD.ir.rpt
	@if python3 tests/power/ir_map.py $(POWER_OUT)/ir --supply 1.2 --limit 0.05; then \
	  echo "ir_map passed a drop over its limit"; exit 1; \
	else echo "ir_map refused the drop over a 0.05% limit, as it must"; fi
	rm -rf $(POWER_OUT)/ir_fault && cp -r $(POWER_OUT)/ir $(POWER_OUT)/ir_fault && rm $(POWER_OUT)/ir_fault/VSS.voltage.csv
	@if python3 tests/power/ir_map.py $(POWER_OUT)/ir_fault --supply 1.2 --limit 1.6; then \
	  echo "ir_map passed a rail without results"; exit 1; \
	else echo "ir_map refused the rail without results, as it must"; fi
