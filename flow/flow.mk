# SETTINGS
BUILD     ?= build/jrx_chip
TOP       ?= jrx_chip
FLOW_DIR  ?= flow
PERIOD_PS ?= 8477
ABC_SCRIPT ?= delay
THREADS   ?= 8
CPUS      ?= 0-7
SDC_FILES ?= sdc/jrx_chip.sdc sdc/jrx_func.sdc sdc/jrx_bist.sdc sdc/jrx_shift.sdc
SDC       ?= sdc/jrx_func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

OPENROAD  = taskset -c $(CPUS) openroad -no_init -no_splash -exit
FLOW_ENV  = FLOW_DIR=$(FLOW_DIR) TOP=$(TOP) THREADS=$(THREADS)

NETLIST      = $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB = $(BUILD)/floorplan/$(TOP).odb
PDN_DB       = $(BUILD)/pdn/$(TOP).odb
PLACE_DB     = $(BUILD)/place/$(TOP).odb
PLACED_ODB   = $(PLACE_DB)
SCAN_DB      = $(BUILD)/scan/$(TOP).odb
CTS_DB       = $(BUILD)/cts/$(TOP).odb
GRT_DB       = $(BUILD)/grt/$(TOP).odb
ROUTE_DB     = $(BUILD)/route/$(TOP).odb
ECO_DB       = $(BUILD)/eco/$(TOP).odb
ECO2_DB      = $(BUILD)/eco2/$(TOP).odb
ECO3_DB      = $(BUILD)/eco3/$(TOP).odb
ECO4_DB      = $(BUILD)/eco4/$(TOP).odb
SKEW_DB      = $(BUILD)/skew/$(TOP).odb
TRIM_DB      = $(BUILD)/trim/$(TOP).odb
LATE_CORNERS ?= slow fast

# A stage is redone when the content of its inputs changes: each stamp is rewritten only then.
stamp = mkdir -p $(dir $@); md5sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth floorplan pdn place scan cts grt route eco eco2 eco3 eco4 skew trim cell-causes endpoint-table check-floorplan-bad check-chains check-chains-bad flow-summary flow-clean FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB) $(BUILD)/place/$(TOP).png $(BUILD)/place/density.png
scan: $(SCAN_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
eco2: $(ECO2_DB)
eco3: $(ECO3_DB)
eco4: $(ECO4_DB)
skew: $(SKEW_DB)
trim: $(TRIM_DB)

# SYNTHESIS
$(BUILD)/synth/inputs.md5: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json has no \"files\" (or set RTL_FILES)"; exit 1; }
	@mkdir -p $(@D); echo "ABC_SCRIPT=$(ABC_SCRIPT)" > $(@D)/settings
	@$(call stamp,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(@D)/settings)

$(NETLIST): $(BUILD)/synth/inputs.md5
	$(FLOW_ENV) STAGE_DIR=$(@D) PERIOD_PS=$(PERIOD_PS) ABC_SCRIPT=$(ABC_SCRIPT) RTL_FILES="$(RTL_FILES)" \
	  taskset -c $(CPUS) yosys -q -l $(@D)/synth.log -c $(FLOW_DIR)/synth.tcl > /dev/null
	@grep -m1 -A0 " cells$$" $(@D)/stat.rpt

# FLOORPLAN
$(BUILD)/floorplan/inputs.md5: $(NETLIST) FORCE
	@$(call stamp,$(NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/platform.tcl)

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.md5
	$(FLOW_ENV) STAGE_DIR=$(@D) NETLIST=$(NETLIST) \
	  $(OPENROAD) $(FLOW_DIR)/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

# POWER GRID
$(BUILD)/pdn/inputs.md5: $(FLOORPLAN_DB) FORCE
	@$(call stamp,$(FLOORPLAN_DB) $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/platform.tcl)

$(PDN_DB): $(BUILD)/pdn/inputs.md5
	$(FLOW_ENV) STAGE_DIR=$(@D) FLOORPLAN_DB=$(FLOORPLAN_DB) \
	  $(OPENROAD) $(FLOW_DIR)/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

# PLACEMENT
$(BUILD)/place/inputs.md5: $(PDN_DB) FORCE
	@$(call stamp,$(PDN_DB) $(SDC_FILES) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/platform.tcl)

$(PLACE_DB): $(BUILD)/place/inputs.md5
	$(FLOW_ENV) STAGE_DIR=$(@D) PDN_DB=$(PDN_DB) SDC=$(SDC) \
	  $(OPENROAD) -metrics $(@D)/metrics.json $(FLOW_DIR)/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }

$(BUILD)/place/$(TOP).png: $(PLACE_DB) $(FLOW_DIR)/layout_png.py
	klayout -b -r $(FLOW_DIR)/layout_png.py -rd layout=$(BUILD)/place/$(TOP).def -rd png=$@

# Cell density and global-route overflow over the macro outlines.
$(BUILD)/place/density.png: $(PLACE_DB) $(FLOW_DIR)/maps_png.py
	python3 $(FLOW_DIR)/maps_png.py --def $(BUILD)/place/$(TOP).def --congestion $(BUILD)/place/congestion.rpt \
	  --density-png $@ --congestion-png $(BUILD)/place/congestion.png

# SCAN CHAINS
$(BUILD)/scan/inputs.md5: $(PLACE_DB) FORCE
	@$(call stamp,$(PLACE_DB) $(SDC_FILES) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/platform.tcl)

$(SCAN_DB): $(BUILD)/scan/inputs.md5
	$(FLOW_ENV) STAGE_DIR=$(@D) PLACE_DB=$(PLACE_DB) SDC=$(SDC) \
	  $(OPENROAD) $(FLOW_DIR)/scan.tcl > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }

# CLOCK TREE
$(BUILD)/cts/inputs.md5: $(SCAN_DB) FORCE
	@$(call stamp,$(SCAN_DB) $(SDC_FILES) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/shift_hold.tcl $(FLOW_DIR)/tree_report.tcl)

$(CTS_DB): $(BUILD)/cts/inputs.md5
	$(FLOW_ENV) CORNERS="$(LATE_CORNERS)" STAGE_DIR=$(@D) INPUT_DB=$(SCAN_DB) SDC=$(SDC) \
	  $(OPENROAD) $(FLOW_DIR)/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }

# GLOBAL ROUTE, REPAIR, ANTENNAS AND FILL
$(BUILD)/grt/inputs.md5: $(CTS_DB) FORCE
	@$(call stamp,$(CTS_DB) $(SDC_FILES) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/shift_hold.tcl $(FLOW_DIR)/tree_report.tcl)

$(GRT_DB): $(BUILD)/grt/inputs.md5
	$(FLOW_ENV) CORNERS="$(LATE_CORNERS)" STAGE_DIR=$(@D) INPUT_DB=$(CTS_DB) SDC=$(SDC) \
	  $(OPENROAD) $(FLOW_DIR)/grt.tcl > $(@D)/grt.log 2>&1 || { tail -20 $(@D)/grt.log; exit 1; }

# DETAILED ROUTE
$(BUILD)/route/inputs.md5: $(GRT_DB) FORCE
	@$(call stamp,$(GRT_DB) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/platform.tcl)

$(ROUTE_DB): $(BUILD)/route/inputs.md5
	$(FLOW_ENV) CORNERS="$(LATE_CORNERS)" STAGE_DIR=$(@D) INPUT_DB=$(GRT_DB) GUIDE_FILE=$(BUILD)/grt/$(TOP).guide SDC=$(SDC) \
	  $(OPENROAD) $(FLOW_DIR)/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

# ECO ON THE ROUTED DATABASE: TIMING ON EXTRACTED PARASITICS, ANTENNAS, FILL
$(BUILD)/eco/inputs.md5: $(ROUTE_DB) FORCE
	@$(call stamp,$(ROUTE_DB) $(SDC_FILES) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/shift_hold.tcl)

# Each corner is extracted in a session of its own before the repair session reads them.
define eco_round
for corner in $(LATE_CORNERS); do \
  $(FLOW_ENV) CORNERS=$$corner STAGE_DIR=$(@D) INPUT_DB=$(1) ECO_STEP=extract \
    $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(@D)/extract_$$corner.log 2>&1 || { tail -20 $(@D)/extract_$$corner.log; exit 1; }; \
done
$(FLOW_ENV) CORNERS="$(LATE_CORNERS)" STAGE_DIR=$(@D) INPUT_DB=$(1) SDC=$(SDC) ECO_STEP=$(2) \
  $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
endef

$(ECO_DB): $(BUILD)/eco/inputs.md5
	$(call eco_round,$(ROUTE_DB),repair)

# A second round repairs on the extraction of the first one's routed database. The first round
# sees the nets that it changes only as estimates from their placement, and in route_11 their
# routed wires came out 2.4 ns slower (31 nets grew by more than 50 fF on detours).
$(BUILD)/eco2/inputs.md5: $(ECO_DB) FORCE
	@$(call stamp,$(ECO_DB) $(SDC_FILES) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/shift_hold.tcl)

$(ECO2_DB): $(BUILD)/eco2/inputs.md5
	$(call eco_round,$(ECO_DB),repair)

# A third round, for nets that the second round buffered on estimates and that came out slow
# again once routed: in route_23b the second round's estimate read +0.029 ns and its extraction
# -0.984 ns, on one xnor2_1 output of polyphase lane 1 that had been rerouted from a 2,280 um
# detour in the first round.
$(BUILD)/eco3/inputs.md5: $(ECO2_DB) FORCE
	@$(call stamp,$(ECO2_DB) $(SDC_FILES) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/shift_hold.tcl)

$(ECO3_DB): $(BUILD)/eco3/inputs.md5
	$(call eco_round,$(ECO2_DB),repair)

# A fourth round, since a round can also lose: in route_24b the third round took setup from
# -0.404 to -0.779 ns, when the router sent three short nets of its new buffers 500 to 650 um
# round the correlator lanes. The final stage takes the best of the last three rounds.
$(BUILD)/eco4/inputs.md5: $(ECO3_DB) FORCE
	@$(call stamp,$(ECO3_DB) $(SDC_FILES) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/shift_hold.tcl)

$(ECO4_DB): $(BUILD)/eco4/inputs.md5
	$(call eco_round,$(ECO3_DB),repair)

# The last ECO stage starts from the round, from the second on, with the best setup slack on its own
# extraction, the later round on a tie, and gives a register still short of setup a delay cell on
# its clock pin. Repair rounds can lose as well as gain (route_24b: the third round took setup from
# -0.404 to -0.779 ns when the router sent three short nets of its new buffers 500 to 650 um round
# the correlator lanes), while a delay cell changes one short clock net.
SKEW_ROUNDS = eco2 eco3 eco4
$(BUILD)/skew/inputs.md5: $(ECO2_DB) $(ECO3_DB) $(ECO4_DB) FORCE
	@$(call stamp,$(ECO2_DB) $(ECO3_DB) $(ECO4_DB) $(SDC_FILES) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/skew.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/shift_hold.tcl)

$(SKEW_DB): $(BUILD)/skew/inputs.md5
	@rm -f $(@D)/rounds; for round in $(SKEW_ROUNDS); do \
	  awk -v round=$$round '/^extracted, after the ECO:/ {print $$7, round; found = 1} END {if (!found) exit 1}' \
	    $(BUILD)/$$round/summary.txt >> $(@D)/rounds || { echo "no extracted slack in $(BUILD)/$$round/summary.txt"; exit 1; }; \
	done
	@sort -g -s -k1,1 $(@D)/rounds | tail -1 | cut -d' ' -f2 > $(@D)/round
	@test -s $(@D)/round || { echo "no ECO round chosen"; exit 1; }
	@echo "delay cells on the database of the $$(cat $(@D)/round) round"
	$(call eco_round,$(BUILD)/$$(cat $(@D)/round)/$(TOP).odb,skew)

# SRAM diodes that legalization left out of reach of every pin and gate they were placed for are
# removed and their nets routed again, since they only lengthen SRAM output nets.
$(BUILD)/trim/inputs.md5: $(SKEW_DB) FORCE
	@$(call stamp,$(SKEW_DB) $(SDC_FILES) $(FLOW_DIR)/diode_trim.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/platform.tcl)

$(TRIM_DB): $(BUILD)/trim/inputs.md5
	$(FLOW_ENV) CORNERS="$(LATE_CORNERS)" STAGE_DIR=$(@D) INPUT_DB=$(SKEW_DB) SDC=$(SDC) \
	  $(OPENROAD) $(FLOW_DIR)/diode_trim.tcl > $(@D)/trim.log 2>&1 || { tail -20 $(@D)/trim.log; exit 1; }

# CHECKS
# The check must refuse a floorplan with a macro turned away from its channel and a cell in the keep-out.
check-floorplan-bad: $(PLACE_DB)
	python3 $(FLOW_DIR)/check_floorplan.py --mutate $(BUILD)/place/$(TOP).def $(BUILD)/place/fault.def
	@if openroad -python -no_splash -exit $(FLOW_DIR)/check_floorplan.py --def $(BUILD)/place/fault.def; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan refused the bad floorplan, as it must"; fi

check-chains: $(SCAN_DB)
	python3 $(FLOW_DIR)/check_floorplan.py --chains $(SCAN_DB)

# The check must refuse a chain with a link cut and a scan output moved onto a synchronizer.
check-chains-bad: $(SCAN_DB)
	python3 $(FLOW_DIR)/check_floorplan.py --mutate-chains $(BUILD)/scan/$(TOP).def $(BUILD)/scan/fault.def
	@if openroad -python -no_splash -exit $(FLOW_DIR)/check_floorplan.py --chains --def $(BUILD)/scan/fault.def; then \
	  echo "check_floorplan passed broken scan chains"; exit 1; \
	else echo "check_floorplan refused the broken scan chains, as it must"; fi

flow-summary: $(PLACE_DB)
	@grep -m1 " cells$$" $(BUILD)/synth/stat.rpt
	@cat $(BUILD)/place/summary.txt

flow-clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/scan $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/eco2 $(BUILD)/eco3 $(BUILD)/eco4 $(BUILD)/skew $(BUILD)/trim

FORCE:

# CELLS BY CAUSE
# One row for each stage database that exists, in flow order; a missing stage is left out.
CAUSE_STAGES ?= place scan cts grt route eco eco2 eco3 eco4 skew trim final
cell-causes:
	@rm -f $(BUILD)/cell_causes.rpt
	@for stage in $(CAUSE_STAGES); do \
	  db=$(BUILD)/$$stage/$(TOP).odb; [ -f $$db ] || continue; \
	  $(FLOW_ENV) STAGE=$$stage DB=$$db REPORT=$(BUILD)/cell_causes.rpt $(OPENROAD) $(FLOW_DIR)/cell_causes.tcl \
	    > $(BUILD)/cell_causes_$$stage.log 2>&1 || { tail -5 $(BUILD)/cell_causes_$$stage.log; exit 1; }; \
	done
	@cat $(BUILD)/cell_causes.rpt

# WORST ENDPOINTS BY STAGE
# The 50 worst setup endpoints of the full sign-off run (slow corner, func), with their slack on
# each stage database: placement (ideal clocks), global route (its guides), detailed route
# before the ECO and after it (the ECO's extractions), and sign-off.
SIGNOFF_STA ?= $(OUT)/signoff/full/timing/func/slow_1p08V_125C/sta.tsv
ENDPOINT_DIR = $(BUILD)/endpoints
ENDPOINT_ENV = $(FLOW_ENV) CORNERS=slow SDC=$(SDC) ENDPOINTS=$(ENDPOINT_DIR)/endpoints.txt

endpoint-table:
	@test -f $(SIGNOFF_STA) || { echo "no sign-off timing: $(SIGNOFF_STA)"; exit 1; }
	mkdir -p $(ENDPOINT_DIR)
	python3 $(FLOW_DIR)/endpoint_table.py pick $(SIGNOFF_STA) $(ENDPOINT_DIR)/endpoints.txt
	$(ENDPOINT_ENV) DB=$(PLACE_DB) REPORT=$(ENDPOINT_DIR)/place.txt $(OPENROAD) $(FLOW_DIR)/endpoint_slack.tcl > $(ENDPOINT_DIR)/place.log 2>&1
	$(ENDPOINT_ENV) DB=$(GRT_DB) PROPAGATED=1 GUIDES=$(BUILD)/grt/$(TOP).guide REPORT=$(ENDPOINT_DIR)/grt.txt \
	  $(OPENROAD) $(FLOW_DIR)/endpoint_slack.tcl > $(ENDPOINT_DIR)/grt.log 2>&1
	$(ENDPOINT_ENV) DB=$(ROUTE_DB) PROPAGATED=1 SPEF=$(BUILD)/eco/before.slow.spef REPORT=$(ENDPOINT_DIR)/route.txt \
	  $(OPENROAD) $(FLOW_DIR)/endpoint_slack.tcl > $(ENDPOINT_DIR)/route.log 2>&1
	$(ENDPOINT_ENV) DB=$(ECO_DB) PROPAGATED=1 SPEF=$(BUILD)/eco/after.slow.spef REPORT=$(ENDPOINT_DIR)/eco.txt \
	  $(OPENROAD) $(FLOW_DIR)/endpoint_slack.tcl > $(ENDPOINT_DIR)/eco.log 2>&1
	python3 $(FLOW_DIR)/endpoint_table.py join $(SIGNOFF_STA) $(ENDPOINT_DIR)/endpoints.txt --csv $(ENDPOINT_DIR)/endpoints.csv \
	  --stage placement $(ENDPOINT_DIR)/place.txt --stage global_route $(ENDPOINT_DIR)/grt.txt \
	  --stage routed_before_eco $(ENDPOINT_DIR)/route.txt --stage after_eco $(ENDPOINT_DIR)/eco.txt
