# release 1.4's starting point (runs/hold-start.rst): release 1.3's layouts
# read again for the hold repair
# HOLD_START_BUILD is a build folder that holds release 1.3's grade build and
# its sign-off runs (make signoff RELEASE=1.3 on commit ebe0e9a).
HOLD_START_BUILD ?= $(BUILD)
HOLD_START_DIR := $(BUILD)/grade_900/hold_start
HOLD_START_PARTITION := $(HOLD_START_BUILD)/grade_900/partition
HOLD_START_KIT := $(HOLD_START_BUILD)/kit/kit.tcl
HOLD_START_SDC := flow/grade/hold_start.sdc

# $(call hold_start_env,results,settings)
hold_start_env = PARTITION_SETTINGS=$(2) PARTITION_FLOW=flow/partition FLOW_SCRIPTS=flow/scripts \
	PNR_HOOKS=tools/hooks KIT_TCL=$(HOLD_START_KIT) THREADS=$(PARTITION_THREADS) SDC_FUNC=$(HOLD_START_SDC) \
	RESULTS=$(1) REPORTS=$(1)/reports VIEWS=$(HOLD_START_PARTITION)/views

# $(call hold_start_classes,database,parasitics,aim,name)
hold_start_classes = $(call hold_start_env,$(HOLD_START_PARTITION),flow/partition/settings.tcl) \
	HOLD_DB=$(1) HOLD_PARASITICS=$(2) HOLD_AIM=$(3) HOLD_SRAM_TSV=$(HOLD_START_DIR)/$(4).sram.tsv \
	$(PNR_RUN) flow/scripts/report_hold_classes.tcl > $(HOLD_START_DIR)/$(4).log 2>&1 || \
	{ tail -n 5 $(HOLD_START_DIR)/$(4).log; echo "FAIL hold-start $(4)"; exit 1; }

# the clock tree stage again on release 1.3's placement: as built, and with
# the delay cells freed for its hold repair
$(HOLD_START_DIR)/%/3_cts.odb: flow/partition/cts.tcl flow/scripts/hold_repair.tcl flow/grade/hold_start_cells.tcl \
		flow/grade/hold_start.sdc $(wildcard constraints/*.sdc)
	@rm -rf $(@D) && mkdir -p $(@D)/reports
	@cp $(HOLD_START_PARTITION)/2_place.odb $(@D)/
	@$(call hold_start_env,$(@D),$(if $(filter delay_cells,$*),flow/grade/hold_start_cells.tcl,flow/partition/settings.tcl)) \
		$(PNR_RUN) flow/partition/cts.tcl > $(@D)/3_cts.log 2>&1 || { tail -n 5 $(@D)/3_cts.log; rm -f $@; exit 1; }
	@grep -h "hold buffers" $(@D)/reports/3_cts_summary.txt

# earliest arrival of the top's data at the partition pins, flat
$(HOLD_START_DIR)/arrivals_%.tsv: flow/scripts/report_partition_arrivals.tcl
	@mkdir -p $(@D)
	@KIT_TCL=$(HOLD_START_KIT) ARR_CORNER=$(if $(filter SS,$*),slow,fast) \
		ARR_TOP_NETLIST=$(HOLD_START_BUILD)/signoff/binner_900/layout/final.v \
		ARR_PARTITION_NETLIST=$(HOLD_START_BUILD)/signoff/binner_partition_900/layout/final.v \
		ARR_TOP_SPEF=$(HOLD_START_BUILD)/signoff/binner_900/parasitics/$*.spef \
		ARR_PARTITION_SPEF=$(HOLD_START_BUILD)/signoff/binner_partition_900/parasitics/$*.spef \
		ARR_SDC=constraints/binner_900.func.sdc ARR_OUT=$@ $(STA) -no_splash -exit \
		flow/scripts/report_partition_arrivals.tcl > $(@:.tsv=.log) 2>&1 || \
		{ tail -n 3 $(@:.tsv=.log); rm -f $@; exit 1; }
	@grep '^partition arrivals' $(@:.tsv=.log)

.PHONY: hold-start
hold-start: $(HOLD_START_DIR)/as_built/3_cts.odb $(HOLD_START_DIR)/delay_cells/3_cts.odb \
		$(HOLD_START_DIR)/arrivals_SS.tsv $(HOLD_START_DIR)/arrivals_FF.tsv
	@$(call hold_start_classes,$(HOLD_START_PARTITION)/final.odb,views,on,routed_aim)
	@$(call hold_start_classes,$(HOLD_START_PARTITION)/final.odb,views,off,routed_plain)
	@$(call hold_start_classes,$(HOLD_START_DIR)/as_built/3_cts.odb,placement,on,cts_as_built_aim)
	@$(call hold_start_classes,$(HOLD_START_DIR)/as_built/3_cts.odb,placement,off,cts_as_built_plain)
	@$(call hold_start_classes,$(HOLD_START_DIR)/delay_cells/3_cts.odb,placement,on,cts_delay_cells_aim)
	@$(call hold_start_classes,$(HOLD_START_DIR)/delay_cells/3_cts.odb,placement,off,cts_delay_cells_plain)
	@for f in $(HOLD_START_DIR)/*.log; do echo "== $$f"; sed -n '/^class  *buffers/,/^total/p' $$f; done

# trials from release 1.3's placement through the clock tree, route and
# view stages, one change after another (runs/hold-start.rst): the delay
# cells without the timing aim, then release 1.4's budgets, then the repair
# kept to endpoints that miss the margin
HOLD_TRIALS := plain_cells budgets missed_only
hold_trial_sdc = $(if $(filter plain_cells,$(1)),flow/grade/hold_start.sdc,constraints/binner_partition_900.func.sdc)

$(HOLD_START_DIR)/trial_%/final.odb: flow/grade/hold_trial_%.tcl flow/grade/hold_trial_plain_cells.tcl \
		flow/grade/hold_trial_budgets.tcl flow/partition/cts.tcl flow/partition/route.tcl flow/partition/views.tcl \
		flow/scripts/hold_repair.tcl flow/grade/hold_start.sdc $(wildcard constraints/*.sdc)
	@rm -rf $(@D) && mkdir -p $(@D)/reports $(@D)/views
	@cp $(HOLD_START_PARTITION)/2_place.odb $(@D)/
	@for stage in cts route; do \
		$(call hold_start_env,$(@D),flow/grade/hold_trial_$*.tcl) VIEWS=$(@D)/views SDC_FUNC=$(call hold_trial_sdc,$*) \
			$(PNR_RUN) flow/partition/$$stage.tcl > $(@D)/$$stage.log 2>&1 || { tail -n 5 $(@D)/$$stage.log; exit 1; }; \
	done
	@for corner in SS FF; do \
		$(call hold_start_env,$(@D),flow/grade/hold_trial_$*.tcl) VIEWS=$(@D)/views SDC_FUNC=$(call hold_trial_sdc,$*) \
			CORNER=$$corner VIEWS_AIM=off $(PNR_RUN) flow/partition/views.tcl > $(@D)/views_$$corner.log 2>&1 || \
			{ tail -n 5 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@$(call hold_start_env,$(@D),flow/grade/hold_trial_$*.tcl) VIEWS=$(@D)/views SDC_FUNC=$(call hold_trial_sdc,$*) \
		HOLD_DB=$@ HOLD_AIM=off HOLD_SRAM_TSV=$(@D)/classes.sram.tsv $(PNR_RUN) flow/scripts/report_hold_classes.tcl \
		> $(@D)/classes.log 2>&1 || { tail -n 5 $(@D)/classes.log; exit 1; }
	@echo "trial $*: $$(grep -o '[0-9]* of them hold buffers' $(@D)/reports/4_route_summary.txt | tail -n 1), $$(tail -n 1 $(@D)/reports/4_route_summary.txt)"

.PHONY: hold-trials
hold-trials: $(foreach trial,$(HOLD_TRIALS),$(HOLD_START_DIR)/trial_$(trial)/final.odb)
