# FINAL STAGE
PYTHON_EXE   ?= python3
FINAL_DB     = $(BUILD)/final/$(TOP).odb
FINAL_GDS    = $(BUILD)/final/$(TOP).gds
VIEWS_DIR    = $(BUILD)/views
IHP_KIT      = $(PDK_ROOT)/ihp-sg13g2
IHP_REF      = $(IHP_KIT)/libs.ref
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
GDS_LEFS     = $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(IHP_REF)/sg13g2_io/lef/sg13g2_io.lef $(IHP_PLATFORM)/lef/bondpad_70x70.lef \
               $(foreach master,$(SRAM_MASTERS),$(IHP_REF)/sg13g2_sram/lef/$(master).lef)
GDS_MACROS   = $(IHP_REF)/sg13g2_io/gds/sg13g2_io.gds $(IHP_PLATFORM)/gds/bondpad_70x70.gds \
               $(foreach master,$(SRAM_MASTERS),$(IHP_REF)/sg13g2_sram/gds/$(master).gds)
RCX_RULES    ?= $(IHP_PLATFORM)/IHP_rcx_patterns.rules
VIEW_CORNERS ?= slow typ fast
VIEW_MODES   ?= func shift bist

.PHONY: final views

final: $(FINAL_GDS)
views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_DIR)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).lib $(VIEWS_DIR)/$(TOP).$(corner).early.lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc)

$(BUILD)/final/inputs.md5: $(TRIM_DB) FORCE
	@$(call stamp,$(TRIM_DB) $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/platform.tcl)

$(FINAL_DB): $(BUILD)/final/inputs.md5
	$(FLOW_ENV) STAGE_DIR=$(@D) ROUTE_DB=$(TRIM_DB) \
	  $(OPENROAD) $(FLOW_DIR)/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }

# The kit's seal-ring script takes the die's y extent as width and its x extent as height.
$(BUILD)/final/sealring.gds: $(FINAL_DB)
	size=$$(awk '/^DIEAREA/ {print "-rd width=" ($$8 - $$4) / 1000 " -rd height=" ($$7 - $$3) / 1000; exit}' $(BUILD)/final/$(TOP).def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KIT)/libs.tech/klayout taskset -c $(CPUS) klayout -n sg13g2 -zz \
	  -r $(IHP_KIT)/libs.tech/klayout/tech/scripts/sealring.py $$size -rd output=$@ > $(@D)/sealring.log 2>&1 \
	  || { tail -20 $(@D)/sealring.log; exit 1; }

$(FINAL_GDS): $(FINAL_DB) $(BUILD)/final/sealring.gds $(FLOW_DIR)/gds.py
	taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(BUILD)/final/$(TOP).def --top $(TOP) \
	  --lef $(GDS_LEFS) --map $(IHP_PLATFORM)/sg13g2.map --cells $(IHP_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --macros $(GDS_MACROS) --seal-ring $(BUILD)/final/sealring.gds --out $(@D)/$(TOP).tmp.gds > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	mv $(@D)/$(TOP).tmp.gds $@

# HAND-OFF VIEWS
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D); cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_DB)
	@mkdir -p $(@D); cp $(BUILD)/final/$(TOP).v $@

$(VIEWS_DIR)/$(TOP).pg.v: $(FINAL_DB)
	@mkdir -p $(@D); cp $(BUILD)/final/$(TOP).pg.v $@

$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DB) $(FLOW_DIR)/views.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) STAGE_DIR=$(@D) VIEW=abstract FINAL_DB=$(FINAL_DB) \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }

# For each corner, one session writes the SPEF and the board slews and a second one the late and
# early timing models, since the board drivers of the first cannot be taken out again.
$(VIEWS_DIR)/$(TOP).%.lib $(VIEWS_DIR)/$(TOP).%.early.lib: $(FINAL_DB) $(FLOW_DIR)/views.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	$(FLOW_ENV) CORNERS=$* STAGE_DIR=$(@D) VIEW=corner FINAL_DB=$(FINAL_DB) RCX_RULES=$(RCX_RULES) SDC=$(SDC) \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl > $(@D)/corner_$*.log 2>&1 || { tail -20 $(@D)/corner_$*.log; exit 1; }
	$(FLOW_ENV) CORNERS=$* STAGE_DIR=$(@D) VIEW=model FINAL_DB=$(FINAL_DB) SDC=$(SDC) \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl > $(@D)/model_$*.log 2>&1 || { tail -20 $(@D)/model_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP).%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).lib) $(FLOW_DIR)/views.tcl $(SDC_FILES)
	$(FLOW_ENV) CORNERS="$(VIEW_CORNERS)" STAGE_DIR=$(@D) VIEW=sdc MODE=$* SDC=sdc/jrx_$*.sdc FINAL_DB=$(FINAL_DB) \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl > $(@D)/sdc_$*.log 2>&1 || { tail -20 $(@D)/sdc_$*.log; exit 1; }

# PAD ORDER
# The table in doc/ is generated from a final database and committed; RUN_NAME goes into its first line.
PAD_DB    ?= $(FINAL_DB)
PAD_TABLE ?= doc/pad_order.rst
PAD_BAD   = $(OUT)/pads

.PHONY: pad-order check-pads check-pads-bad views-check views-check-bad

pad-order:
	@test -n "$(RUN_NAME)" || { echo "name the run that gave $(PAD_DB): make pad-order RUN_NAME=..."; exit 1; }
	@test -f $(PAD_DB) || { echo "no final database $(PAD_DB)"; exit 1; }
	taskset -c $(CPUS) python3 $(FLOW_DIR)/pad_order.py $(PAD_DB) --run $(RUN_NAME) --out $(PAD_TABLE)
	python3 tests/pads/check_pad_order.py $(PAD_TABLE)

check-pads:
	python3 tests/pads/check_pad_order.py $(PAD_TABLE)

# The check must refuse the table with a host output swapped with the IO supply pad beside it, an ADC
# input swapped with a scan input, and the south VDD pad swapped with a west IO supply pad.
check-pads-bad:
	@mkdir -p $(PAD_BAD)
	@for bad in "supply:u_pad_e_08_iovdd u_pad_e_09_host_data4:host outputs in" \
	            "side:u_pad_w_03_adc_sdata0 u_pad_s_06_scan_in0:every signal on the side" \
	            "rail:u_pad_s_00_vdd u_pad_w_02_iovdd:VDD pads, wanted"; do \
	  name=$${bad%%:*}; rest=$${bad#*:}; pads=$${rest%%:*}; rule=$${rest#*:}; \
	  python3 tests/pads/check_pad_order.py $(PAD_TABLE) --swap $$pads --out $(PAD_BAD)/$$name.rst || exit 1; \
	  if python3 tests/pads/check_pad_order.py $(PAD_BAD)/$$name.rst > $(PAD_BAD)/$$name.log; then \
	    echo "check_pad_order passed the $$name table"; exit 1; fi; \
	  grep -q "^  FAIL  .*$$rule" $(PAD_BAD)/$$name.log || { cat $(PAD_BAD)/$$name.log; exit 1; }; \
	  echo "check_pad_order refused the $$name table, as it must"; \
	done

# VIEW LOADS
# Each view is read by the tool that an integrator would use, and the port timing of the chip's
# own Liberty is set against sign-off's figures for the same corner. Run it after make views and
# the full sign-off run.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
SIGNOFF_TIMING  ?= $(OUT)/signoff/full/timing
VIEWS_CHECK_OUT ?= $(OUT)/views_check

views-check:
	taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/views_check.py --views $(VIEWS_CHECK_DIR) --signoff-timing $(SIGNOFF_TIMING) \
	  --out $(VIEWS_CHECK_OUT) --top $(TOP) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

# The check must refuse the views with the typical SPEF missing, with a clock-to-output table
# of host_data[0] that cannot be read in the slow Liberty, with the setup of host_ready 0.5 ns
# short in it, and with adc_bclk timed from itself in it (the last three at the slow corner and
# in func mode only).
VIEWS_BAD = $(OUT)/views_bad
VIEWS_BAD_CASES = missing broken short bclk

views-check-bad:
	@rm -rf $(VIEWS_BAD); mkdir -p $(foreach case,$(VIEWS_BAD_CASES),$(VIEWS_BAD)/$(case))
	@for view in $(VIEWS_CHECK_DIR)/$(TOP).*; do \
	  for copy in $(VIEWS_BAD_CASES); do ln -s $$(realpath $$view) $(VIEWS_BAD)/$$copy/; done; done
	@rm $(VIEWS_BAD)/missing/$(TOP).typ.spef $(foreach case,broken short bclk,$(VIEWS_BAD)/$(case)/$(TOP).slow.lib)
	@awk '/pin\("host_data\[0\]"\)/ {found = 1} found && /values\(/ && !done {sub(/values\(.*\)/, "values(\"broken\")"); done = 1} {print}' \
	  $(VIEWS_CHECK_DIR)/$(TOP).slow.lib > $(VIEWS_BAD)/broken/$(TOP).slow.lib
	@awk '/pin\("host_ready"\)/ {found = 1} found && /setup_rising/ {setup = 1} \
	  setup && /values\(/ && done < 2 && match($$0, /"-?[0-9.]+"/) { \
	    $$0 = substr($$0, 1, RSTART) sprintf("%.5f", substr($$0, RSTART + 1, RLENGTH - 2) - 0.5) substr($$0, RSTART + RLENGTH - 1); done++ } \
	  {print}' $(VIEWS_CHECK_DIR)/$(TOP).slow.lib > $(VIEWS_BAD)/short/$(TOP).slow.lib
	@awk '/pin\("adc_bclk"\)/ {found = 1} found && !done && /related_pin/ {sub(/"clk"/, "\"adc_bclk\""); done = 1} {print}' \
	  $(VIEWS_CHECK_DIR)/$(TOP).slow.lib > $(VIEWS_BAD)/bclk/$(TOP).slow.lib
	@if taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/views_check.py --views $(VIEWS_BAD)/missing --signoff-timing $(SIGNOFF_TIMING) \
	  --out $(VIEWS_BAD)/missing_check --top $(TOP) > $(VIEWS_BAD)/missing.log 2>&1; then \
	  echo "views_check passed the views without the typical SPEF"; exit 1; fi
	@grep -q "^  FAIL  .*($(TOP).typ.spef missing)" $(VIEWS_BAD)/missing.log || { tail -5 $(VIEWS_BAD)/missing.log; exit 1; }
	@echo "views_check refused the views without the typical SPEF, as it must"
	@if taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/views_check.py --views $(VIEWS_BAD)/broken --signoff-timing $(SIGNOFF_TIMING) \
	  --out $(VIEWS_BAD)/broken_check --top $(TOP) --corners slow --modes func > $(VIEWS_BAD)/broken.log 2>&1; then \
	  echo "views_check passed the broken slow Liberty"; exit 1; fi
	@grep -q "^  FAIL  .*host_data\[0\]" $(VIEWS_BAD)/broken.log || { tail -5 $(VIEWS_BAD)/broken.log; exit 1; }
	@echo "views_check refused the broken slow Liberty, as it must"
	@for bad in "short:model minus sign-off.*host_ready setup" "bclk:slow.lib has clock to output from clk"; do \
	  copy=$${bad%%:*}; rule=$${bad#*:}; \
	  if taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/views_check.py --views $(VIEWS_BAD)/$$copy --signoff-timing $(SIGNOFF_TIMING) \
	    --out $(VIEWS_BAD)/$${copy}_check --top $(TOP) --corners slow --modes func > $(VIEWS_BAD)/$$copy.log 2>&1; then \
	    echo "views_check passed the $$copy slow Liberty"; exit 1; fi; \
	  grep -q "^  FAIL  .*$$rule" $(VIEWS_BAD)/$$copy.log || { tail -5 $(VIEWS_BAD)/$$copy.log; exit 1; }; \
	  echo "views_check refused the $$copy slow Liberty, as it must"; \
	done

# ADC SAMPLE WINDOW
# The bit clock's pad path and the sampling window at the smallest ADC_SAMPLE_AT, on the final
# database with its slow extraction. The bad run asks for ADC_SAMPLE_AT 3, which the window
# cannot hold, and must fail.
.PHONY: check-adc-window check-adc-window-bad

check-adc-window: $(VIEWS_DIR)/$(TOP).slow.lib
	$(FLOW_ENV) FINAL_DB=$(FINAL_DB) SPEF=$(VIEWS_DIR)/$(TOP).slow.spef SDC=$(SDC) \
	  $(OPENROAD) $(FLOW_DIR)/adc_window.tcl

check-adc-window-bad: $(VIEWS_DIR)/$(TOP).slow.lib
	@mkdir -p $(OUT)/adc_window_bad
	@if $(FLOW_ENV) FINAL_DB=$(FINAL_DB) SPEF=$(VIEWS_DIR)/$(TOP).slow.spef SDC=$(SDC) SAMPLE_AT=3 \
	  $(OPENROAD) $(FLOW_DIR)/adc_window.tcl > $(OUT)/adc_window_bad/run.log 2>&1; then \
	  echo "adc_window passed ADC_SAMPLE_AT 3"; exit 1; fi
	@grep -q "^FAIL adc window" $(OUT)/adc_window_bad/run.log || { tail -5 $(OUT)/adc_window_bad/run.log; exit 1; }
	@echo "adc_window refused ADC_SAMPLE_AT 3, as it must"

# Kit rules that sign-off leaves out, on the final GDS: the antenna ratio counted only from the
# metal that joins a driver or diode, and TopMetal spacing with the recommended rules. The bad run
# gives both a GDS with one fault of each and must see both fail.
.PHONY: check-kit-antenna check-kit-topmetal check-kit-rules-bad
KIT_RULES_DIR = $(BUILD)/kit_rules

check-kit-antenna: $(FINAL_GDS)
	taskset -c $(CPUS) python3 $(FLOW_DIR)/kit_rules.py antenna --gds $(FINAL_GDS) --top $(TOP) \
	  --out $(KIT_RULES_DIR)/antenna --threads $(THREADS)

check-kit-topmetal: $(FINAL_GDS)
	taskset -c $(CPUS) python3 $(FLOW_DIR)/kit_rules.py topmetal --gds $(FINAL_GDS) --top $(TOP) \
	  --out $(KIT_RULES_DIR)/topmetal

check-kit-rules-bad:
	@mkdir -p $(OUT)/kit_rules_bad
	python3 $(FLOW_DIR)/kit_rules.py bad --gds $(OUT)/kit_rules_bad/bad.gds --top $(TOP)
	@for check in antenna topmetal; do \
	  python3 $(FLOW_DIR)/kit_rules.py $$check --gds $(OUT)/kit_rules_bad/bad.gds --top $(TOP) \
	    --out $(OUT)/kit_rules_bad/$$check > $(OUT)/kit_rules_bad/$$check.out 2>&1; status=$$?; \
	  tail -1 $(OUT)/kit_rules_bad/$$check.out; \
	  [ $$status -eq 1 ] && grep -q "^$$check markers [1-9]" $(OUT)/kit_rules_bad/$$check.out \
	    || { echo "$$check did not find the fault in the bad GDS (status $$status)"; exit 1; }; \
	done
	@echo "both kit-rule checks refused the bad GDS, as they must"
