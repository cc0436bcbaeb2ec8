# hand-off views of the routed top

TOP_VIEWS := $(TOP_DIR)/views
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SDC_DIR := constraints/handoff
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/binner.$(mode).$(corner).sdc))

# tolerances in ps: the timing model against the routed top, and the
# stand-alone constraints, written to 0.01 ps, against the sign-off ones
HANDOFF_MODEL_TOLERANCE := 5
HANDOFF_SDC_TOLERANCE := 0.05

HANDOFF_ENV := KIT_TCL=$(KIT_DIR)/kit.tcl PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) HOOKS_DIR=tools/hooks \
	TOP_FLOW=flow/top TOP_RESULTS=$(TOP_DIR) TOP_VIEWS=$(TOP_VIEWS) WORK=$(HANDOFF_WORK) THREADS=$(TOP_THREADS)

# $(call handoff_run,script,log,settings)
# The target is removed when the session fails, so that make runs it again.
handoff_run = mkdir -p $(HANDOFF_WORK)/logs && \
	if $(HANDOFF_ENV) $(3) $(PNR_RUN) $(1) > $(HANDOFF_WORK)/logs/$(2).log 2>&1; then :; else \
		tail -15 $(HANDOFF_WORK)/logs/$(2).log; rm -f $@; \
		echo "$(2): failed, see $(HANDOFF_WORK)/logs/$(2).log"; exit 1; \
	fi

.PHONY: views-top handoff-sdc handoff-checks handoff-checks-bad

views-top: $(TOP_VIEWS)/binner.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/binner_$(corner).lib)
handoff-sdc: $(HANDOFF_SDCS)
handoff-checks: $(TOP_VIEWS)/checks.txt

# abstract, timing model and parasitics, one session a corner
TOP_VIEWS_STAMP := $(call stamp,top-views,$(TOP_COMMON) $(TOP_CONSTRAINTS) flow/top/views.tcl flow/top/clocks.tcl \
	$(wildcard tools/hooks/top_parasitics.tcl),$(PNR_RUN))

$(TOP_VIEWS)/binner_%.lib: $(TOP_VIEWS_STAMP) $(TOP_DIR)/final.odb
	@$(call handoff_run,flow/top/views.tcl,views_$*,CORNER=$* TOP_SDC=$(TOP_SDC))
	@grep '^views: ' $(HANDOFF_WORK)/logs/views_$*.log || true

# The parasitics are written ahead of the model in the same session, so
# rules that read them depend on the model.
$(TOP_VIEWS)/binner_%.spef: $(TOP_VIEWS)/binner_%.lib ;
$(TOP_VIEWS)/binner.lef: $(TOP_VIEWS)/binner_SS.lib ;

# stand-alone constraints, generated into the repository
# Each file resolves the sign-off constraints of one mode on the routed top
# at one corner, so it changes with the layout and is committed with it.
HANDOFF_SDC_STAMP := $(call stamp,handoff-sdc,$(TOP_COMMON) $(TOP_CONSTRAINTS) constraints/binner.shift.sdc \
	$(HANDOFF_SDC_DIR)/resolve.tcl flow/top/clocks.tcl,$(PNR_RUN))

# $(call handoff_rules,mode,corner)
define handoff_rules
$(HANDOFF_SDC_DIR)/binner.$(1).$(2).sdc: $(HANDOFF_SDC_STAMP) $(TOP_DIR)/final.odb $(TOP_VIEWS)/binner_$(2).lib
	@$$(call handoff_run,$(HANDOFF_SDC_DIR)/resolve.tcl,resolve_$(1)_$(2),CORNER=$(2) \
		SIGNOFF_SDC=constraints/binner.$(1).sdc TOP_SPEF=$(TOP_VIEWS)/binner_$(2).spef HANDOFF_SDC=$$@)

# slacks: the routed top with either constraint set, and the timing model
$(HANDOFF_WORK)/figures/signoff.$(1).$(2).txt: $(TOP_VIEWS)/binner_$(2).lib $(TOP_CONSTRAINTS) constraints/binner.$(1).sdc \
		flow/handoff/slack.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run,flow/handoff/slack.tcl,signoff_$(1)_$(2),DESIGN_VIEW=routed CORNER=$(2) \
		SDC=constraints/binner.$(1).sdc TOP_SPEF=$(TOP_VIEWS)/binner_$(2).spef FIGURES=$$@)

$(HANDOFF_WORK)/figures/handoff.$(1).$(2).txt: $(HANDOFF_SDC_DIR)/binner.$(1).$(2).sdc flow/handoff/slack.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run,flow/handoff/slack.tcl,handoff_$(1)_$(2),DESIGN_VIEW=routed CORNER=$(2) \
		SDC=$(HANDOFF_SDC_DIR)/binner.$(1).$(2).sdc TOP_SPEF=$(TOP_VIEWS)/binner_$(2).spef FIGURES=$$@)

$(HANDOFF_WORK)/figures/model.$(1).$(2).txt: $(HANDOFF_SDC_DIR)/binner.$(1).$(2).sdc $(TOP_VIEWS)/binner_$(2).lib \
		flow/handoff/slack.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run,flow/handoff/slack.tcl,model_$(1)_$(2),DESIGN_VIEW=model CORNER=$(2) \
		SDC=$(HANDOFF_SDC_DIR)/binner.$(1).$(2).sdc MODEL_LIB=$(TOP_VIEWS)/binner_$(2).lib FIGURES=$$@)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_rules,$(mode),$(corner)))))

# every view loaded once by the open timer
LOAD_VIEWS_ENV := KIT_TCL=$(KIT_DIR)/kit.tcl PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) TOP_RESULTS=$(TOP_DIR) \
	HANDOFF_SDCS="$(HANDOFF_SDCS)"

$(HANDOFF_WORK)/load_views.log: $(TOP_VIEWS)/binner.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/binner_$(corner).lib) \
		$(HANDOFF_SDCS) flow/handoff/load_views.tcl
	@mkdir -p $(@D)
	@if $(LOAD_VIEWS_ENV) TOP_VIEWS=$(TOP_VIEWS) \
		$(OPENROAD) -exit -no_splash flow/handoff/load_views.tcl > $@.part 2>&1; then mv $@.part $@; \
	else grep -E '^FAIL' $@.part || tail -5 $@.part; exit 1; fi

# The model is compared in the functional mode, in which it was written.
HANDOFF_FIGURES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF_WORK)/figures/signoff.$(mode).$(corner).txt $(HANDOFF_WORK)/figures/handoff.$(mode).$(corner).txt)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/figures/model.func.$(corner).txt)

$(TOP_VIEWS)/checks.txt: $(HANDOFF_FIGURES) $(HANDOFF_WORK)/load_views.log flow/handoff/compare.tcl
	@status=0; { \
	grep -E '^(PASS|info)' $(HANDOFF_WORK)/load_views.log; \
	for corner in $(HANDOFF_CORNERS); do \
		for mode in $(HANDOFF_MODES); do \
			tclsh flow/handoff/compare.tcl "constraints $$mode $$corner" slack $(HANDOFF_SDC_TOLERANCE) \
				$(HANDOFF_WORK)/figures/signoff.$$mode.$$corner.txt $(HANDOFF_WORK)/figures/handoff.$$mode.$$corner.txt || status=1; \
		done; \
		tclsh flow/handoff/compare.tcl "model $$corner" ports $(HANDOFF_MODEL_TOLERANCE) \
			$(HANDOFF_WORK)/figures/handoff.func.$$corner.txt $(HANDOFF_WORK)/figures/model.func.$$corner.txt || status=1; \
	done; } > $@.part; cat $@.part; \
	if [ $$status -eq 0 ]; then mv $@.part $@; else exit 1; fi

# Each check must fail once on a bad input: an abstract without the first
# VDD pin shape, a stand-alone file with the output delay of three raster
# links 1 ps longer, and the slow model in place of the fast one, as a
# session with several corners would write it.
handoff-checks-bad: $(HANDOFF_WORK)/figures/signoff.func.SS.txt $(HANDOFF_WORK)/figures/handoff.func.FF.txt \
		$(TOP_VIEWS)/binner.lef $(TOP_VIEWS)/binner_SS.lib
	@rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad/views
	@awk '/^  PIN VDD$$/ { supply = 1 } supply && $$1 == "RECT" && !dropped { dropped = 1; next } { print }' \
		$(TOP_VIEWS)/binner.lef > $(HANDOFF_WORK)/bad/views/binner.lef
	@if $(LOAD_VIEWS_ENV) TOP_VIEWS=$(HANDOFF_WORK)/bad/views \
		$(OPENROAD) -exit -no_splash flow/handoff/load_views.tcl > $(HANDOFF_WORK)/bad/load_views.log 2>&1; then \
		echo "handoff-checks-bad: the view check passed an abstract without a VDD pin shape"; exit 1; fi
	@grep -m1 '^FAIL' $(HANDOFF_WORK)/bad/load_views.log || { tail -5 $(HANDOFF_WORK)/bad/load_views.log; exit 1; }
	@awk '/^set_output_delay -clock clk -max/ && /rast0_valid/ { $$5 = sprintf("%.2f", $$5 + 1) } { print }' \
		$(HANDOFF_SDC_DIR)/binner.func.SS.sdc > $(HANDOFF_WORK)/bad/binner.func.SS.sdc
	@cmp -s $(HANDOFF_SDC_DIR)/binner.func.SS.sdc $(HANDOFF_WORK)/bad/binner.func.SS.sdc && \
		{ echo "handoff-checks-bad: no raster output delay was changed"; exit 1; } || true
	@$(call handoff_run,flow/handoff/slack.tcl,bad_sdc,DESIGN_VIEW=routed CORNER=SS SDC=$(HANDOFF_WORK)/bad/binner.func.SS.sdc \
		TOP_SPEF=$(TOP_VIEWS)/binner_SS.spef FIGURES=$(HANDOFF_WORK)/bad/handoff.func.SS.txt)
	@if tclsh flow/handoff/compare.tcl "bad constraints" slack $(HANDOFF_SDC_TOLERANCE) $(HANDOFF_WORK)/figures/signoff.func.SS.txt \
		$(HANDOFF_WORK)/bad/handoff.func.SS.txt > $(HANDOFF_WORK)/bad/constraints.txt; then \
		cat $(HANDOFF_WORK)/bad/constraints.txt; echo "handoff-checks-bad: the constraint check passed a changed file"; exit 1; fi
	@grep -m3 '^FAIL' $(HANDOFF_WORK)/bad/constraints.txt
	@$(call handoff_run,flow/handoff/slack.tcl,bad_model,DESIGN_VIEW=model CORNER=FF SDC=$(HANDOFF_SDC_DIR)/binner.func.FF.sdc \
		MODEL_LIB=$(TOP_VIEWS)/binner_SS.lib FIGURES=$(HANDOFF_WORK)/bad/model.func.FF.txt)
	@if tclsh flow/handoff/compare.tcl "bad model" ports $(HANDOFF_MODEL_TOLERANCE) $(HANDOFF_WORK)/figures/handoff.func.FF.txt \
		$(HANDOFF_WORK)/bad/model.func.FF.txt > $(HANDOFF_WORK)/bad/model.txt; then \
		cat $(HANDOFF_WORK)/bad/model.txt; echo "handoff-checks-bad: the model check passed the slow model at the fast corner"; exit 1; fi
	@grep -m3 '^FAIL' $(HANDOFF_WORK)/bad/model.txt
	@echo "handoff-checks-bad: every check failed on its bad input"
