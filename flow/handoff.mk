# hand-off views of a routed top
# HANDOFF_SOURCE holds the routed top (final.odb, final.def, final.v and
# final.gds) and HANDOFF_DIR receives the hand-off. Both default to the base
# build, and a later release names its own folders on make's command line.
# The stand-alone constraints of the base build are committed, so another
# source writes its own into its work folder unless HANDOFF_SDC_DIR names
# a place for them.
HANDOFF_SOURCE := $(TOP_DIR)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)-work
HANDOFF_SDC_DIR := $(if $(filter $(TOP_DIR),$(HANDOFF_SOURCE)),constraints/handoff$(if $(G),/grade$(G)),$(HANDOFF_WORK)/constraints)
HANDOFF_BUMPS := $(TOP_BUMPS)
TOP_VIEWS := $(HANDOFF_SOURCE)/views

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_RESOLVE := constraints/handoff/resolve.tcl
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/binner.$(mode).$(corner).sdc))
HANDOFF_FUNC_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/binner_$(corner).lib)
HANDOFF_SHIFT_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/binner_shift_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/binner_$(corner).spef)
HANDOFF_CELL_ANTENNA := $(HANDOFF_WORK)/cell_antenna.txt

# $(call handoff_model,mode,corner)
handoff_model = $(TOP_VIEWS)/binner_$(if $(filter func,$(1)),,$(1)_)$(2).lib

# tolerances in ps: the timing model against the routed top, and the
# stand-alone constraints, written to 0.01 ps, against the sign-off ones
HANDOFF_MODEL_TOLERANCE := 5
HANDOFF_SDC_TOLERANCE := 0.05

HANDOFF_ENV := KIT_TCL=$(KIT_DIR)/kit.tcl PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) HOOKS_DIR=tools/hooks \
	TOP_FLOW=flow/top TOP_RESULTS=$(HANDOFF_SOURCE) TOP_VIEWS=$(TOP_VIEWS) WORK=$(HANDOFF_WORK) THREADS=$(TOP_THREADS) \
	BUMPS=$(HANDOFF_BUMPS) CELL_ANTENNA=$(HANDOFF_CELL_ANTENNA)

# $(call handoff_run,script,log,settings)
# The target is removed when the session fails, so that make runs it again.
handoff_run = mkdir -p $(HANDOFF_WORK)/logs && \
	if $(HANDOFF_ENV) $(3) $(PNR_RUN) $(1) > $(HANDOFF_WORK)/logs/$(2).log 2>&1; then :; else \
		tail -15 $(HANDOFF_WORK)/logs/$(2).log; rm -f $@; \
		echo "$(2): failed, see $(HANDOFF_WORK)/logs/$(2).log"; exit 1; \
	fi

.PHONY: handoff-top views-top handoff-sdc handoff-checks handoff-checks-bad

handoff-top: views-top handoff-sdc handoff-checks handoff-checks-bad \
	$(HANDOFF_SOURCE)/final.gds $(HANDOFF_SOURCE)/final.v $(HANDOFF_SOURCE)/final.def
views-top: $(TOP_VIEWS)/binner.lef $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS)
handoff-sdc: $(HANDOFF_SDCS)
handoff-checks: $(TOP_VIEWS)/checks.txt

# gate and diffusion area of the kit's cell pins, for the abstract
$(HANDOFF_CELL_ANTENNA): flow/handoff/cell_antenna.py $(KIT_STAMP) | $(KIT_DIR)/kit.mk
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/handoff/cell_antenna.py $(addprefix --lef ,$(call kit_list,CELL_LEFS)) \
		$(addprefix --gds ,$(call kit_list,CELL_GDS)) --out $@.part && mv $@.part $@

# abstract, timing models and parasitics, one session a corner and mode
TOP_VIEWS_STAMP := $(call stamp,top-views,$(TOP_COMMON) $(TOP_CONSTRAINTS) constraints/binner$(G).shift.sdc \
	flow/top/views.tcl flow/top/clocks.tcl $(wildcard tools/hooks/top_parasitics.tcl),$(PNR_RUN))

$(HANDOFF_FUNC_MODELS): $(TOP_VIEWS)/binner_%.lib: $(TOP_VIEWS_STAMP) $(HANDOFF_SOURCE)/final.odb $(HANDOFF_BUMPS) \
		$(HANDOFF_CELL_ANTENNA)
	@$(call handoff_run,flow/top/views.tcl,views_$*,MODE=func CORNER=$* TOP_SDC=constraints/binner$(G).func.sdc)
	@grep '^views: ' $(HANDOFF_WORK)/logs/views_$*.log || true

# The shift session reads the parasitics of the functional one.
$(HANDOFF_SHIFT_MODELS): $(TOP_VIEWS)/binner_shift_%.lib: $(TOP_VIEWS)/binner_%.lib
	@$(call handoff_run,flow/top/views.tcl,views_shift_$*,MODE=shift CORNER=$* TOP_SDC=constraints/binner$(G).shift.sdc)

# The parasitics are written ahead of the model in the same session, so
# rules that read them depend on the model.
$(HANDOFF_SPEFS): $(TOP_VIEWS)/binner_%.spef: $(TOP_VIEWS)/binner_%.lib ;
$(TOP_VIEWS)/binner.lef: $(TOP_VIEWS)/binner_SS.lib ;

# stand-alone constraints
# Each file resolves the sign-off constraints of one mode on the routed top
# at one corner, so it changes with the layout. The base build's files are
# generated into the repository and committed with it.
HANDOFF_SDC_STAMP := $(call stamp,handoff-sdc,$(TOP_COMMON) $(TOP_CONSTRAINTS) constraints/binner$(G).shift.sdc \
	$(HANDOFF_RESOLVE) flow/top/clocks.tcl,$(PNR_RUN))

# $(call handoff_rules,mode,corner)
define handoff_rules
$(HANDOFF_SDC_DIR)/binner.$(1).$(2).sdc: $(HANDOFF_SDC_STAMP) $(HANDOFF_SOURCE)/final.odb $(TOP_VIEWS)/binner_$(2).lib
	@mkdir -p $$(@D)
	@$$(call handoff_run,$(HANDOFF_RESOLVE),resolve_$(1)_$(2),CORNER=$(2) \
		SIGNOFF_SDC=constraints/binner$(G).$(1).sdc TOP_SPEF=$(TOP_VIEWS)/binner_$(2).spef HANDOFF_SDC=$$@)

# slacks: the routed top with either constraint set, and the timing model
$(HANDOFF_WORK)/figures/signoff.$(1).$(2).txt: $(TOP_VIEWS)/binner_$(2).lib $(TOP_CONSTRAINTS) constraints/binner$(G).$(1).sdc \
		flow/handoff/slack.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run,flow/handoff/slack.tcl,signoff_$(1)_$(2),DESIGN_VIEW=routed CORNER=$(2) \
		SDC=constraints/binner$(G).$(1).sdc TOP_SPEF=$(TOP_VIEWS)/binner_$(2).spef FIGURES=$$@)

$(HANDOFF_WORK)/figures/handoff.$(1).$(2).txt: $(HANDOFF_SDC_DIR)/binner.$(1).$(2).sdc flow/handoff/slack.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run,flow/handoff/slack.tcl,handoff_$(1)_$(2),DESIGN_VIEW=routed CORNER=$(2) \
		SDC=$(HANDOFF_SDC_DIR)/binner.$(1).$(2).sdc TOP_SPEF=$(TOP_VIEWS)/binner_$(2).spef FIGURES=$$@)

$(HANDOFF_WORK)/figures/model.$(1).$(2).txt: $(HANDOFF_SDC_DIR)/binner.$(1).$(2).sdc $(call handoff_model,$(1),$(2)) \
		flow/handoff/slack.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run,flow/handoff/slack.tcl,model_$(1)_$(2),DESIGN_VIEW=model CORNER=$(2) \
		SDC=$(HANDOFF_SDC_DIR)/binner.$(1).$(2).sdc MODEL_LIB=$(call handoff_model,$(1),$(2)) FIGURES=$$@)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_rules,$(mode),$(corner)))))

# every view loaded once by the open timer
LOAD_VIEWS_ENV := KIT_TCL=$(KIT_DIR)/kit.tcl PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) TOP_RESULTS=$(HANDOFF_SOURCE) \
	BUMPS=$(HANDOFF_BUMPS) CELL_ANTENNA=$(HANDOFF_CELL_ANTENNA) HANDOFF_SDCS="$(HANDOFF_SDCS)"

$(HANDOFF_WORK)/load_views.log: $(TOP_VIEWS)/binner.lef $(HANDOFF_FUNC_MODELS) $(HANDOFF_SDCS) \
		$(HANDOFF_CELL_ANTENNA) flow/handoff/load_views.tcl
	@mkdir -p $(@D)
	@if $(LOAD_VIEWS_ENV) TOP_VIEWS=$(TOP_VIEWS) \
		$(OPENROAD) -exit -no_splash flow/handoff/load_views.tcl > $@.part 2>&1; then mv $@.part $@; \
	else grep -E '^FAIL' $@.part || tail -5 $@.part; exit 1; fi

# Each model is compared in the mode in which it was written.
HANDOFF_FIGURES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF_WORK)/figures/signoff.$(mode).$(corner).txt $(HANDOFF_WORK)/figures/handoff.$(mode).$(corner).txt \
	$(HANDOFF_WORK)/figures/model.$(mode).$(corner).txt))

$(TOP_VIEWS)/checks.txt: $(HANDOFF_FIGURES) $(HANDOFF_WORK)/load_views.log flow/handoff/compare.tcl
	@status=0; { \
	grep -E '^(PASS|info)' $(HANDOFF_WORK)/load_views.log; \
	for corner in $(HANDOFF_CORNERS); do \
		for mode in $(HANDOFF_MODES); do \
			tclsh flow/handoff/compare.tcl "constraints $$mode $$corner" slack $(HANDOFF_SDC_TOLERANCE) \
				$(HANDOFF_WORK)/figures/signoff.$$mode.$$corner.txt $(HANDOFF_WORK)/figures/handoff.$$mode.$$corner.txt || status=1; \
		done; \
		for mode in $(HANDOFF_MODES); do \
			tclsh flow/handoff/compare.tcl "model $$mode $$corner" ports $(HANDOFF_MODEL_TOLERANCE) \
				$(HANDOFF_WORK)/figures/handoff.$$mode.$$corner.txt $(HANDOFF_WORK)/figures/model.$$mode.$$corner.txt || status=1; \
		done; \
	done; } > $@.part; cat $@.part; \
	if [ $$status -eq 0 ]; then mv $@.part $@; else exit 1; fi

# Each check must fail once on a bad input: an abstract without the first
# VDD pin shape, an abstract with one input's gate area left out and one
# output's diffusion area doubled, a cell library whose pin has no layout,
# a stand-alone file with the output delay of three raster links 1 ps
# longer, and the slow model in place of the fast one in each mode, as a
# session with several corners would write it.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-checks-bad: $(HANDOFF_WORK)/figures/signoff.func.SS.txt $(HANDOFF_WORK)/figures/handoff.func.FF.txt \
		$(HANDOFF_WORK)/figures/handoff.shift.FF.txt $(TOP_VIEWS)/binner.lef $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS) \
		$(HANDOFF_SPEFS) $(HANDOFF_CELL_ANTENNA) $(HANDOFF_SDCS)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views $(HANDOFF_BAD)/antenna
	@awk '/^  PIN VDD$$/ { supply = 1 } supply && $$1 == "RECT" && !dropped { dropped = 1; next } { print }' \
		$(TOP_VIEWS)/binner.lef > $(HANDOFF_BAD)/views/binner.lef
	@if $(LOAD_VIEWS_ENV) TOP_VIEWS=$(HANDOFF_BAD)/views \
		$(OPENROAD) -exit -no_splash flow/handoff/load_views.tcl > $(HANDOFF_BAD)/load_views.log 2>&1; then \
		echo "handoff-checks-bad: the view check passed an abstract without a VDD pin shape"; exit 1; fi
	@grep -m1 '^FAIL' $(HANDOFF_BAD)/load_views.log || { tail -5 $(HANDOFF_BAD)/load_views.log; exit 1; }
	@awk '/ANTENNAGATEAREA/ && !gate { gate = 1; next } \
		/ANTENNADIFFAREA/ && !diffusion { diffusion = 1; $$2 = sprintf("%.6f", 2 * $$2) } { print }' \
		$(TOP_VIEWS)/binner.lef > $(HANDOFF_BAD)/antenna/binner.lef
	@cd $(HANDOFF_BAD)/antenna && for view in $(notdir $(HANDOFF_FUNC_MODELS) $(HANDOFF_SPEFS)); do \
		ln -s $(abspath $(TOP_VIEWS))/$$view .; done
	@if $(LOAD_VIEWS_ENV) TOP_VIEWS=$(HANDOFF_BAD)/antenna \
		$(OPENROAD) -exit -no_splash flow/handoff/load_views.tcl > $(HANDOFF_BAD)/antenna.log 2>&1; then \
		echo "handoff-checks-bad: the view check passed an abstract with a wrong antenna figure"; exit 1; fi
	@grep '^FAIL load_views: antenna: .*no gate area' $(HANDOFF_BAD)/antenna.log && \
		grep '^FAIL load_views: antenna: .*diff area' $(HANDOFF_BAD)/antenna.log || \
		{ echo "handoff-checks-bad: the antenna faults were not both named"; tail -5 $(HANDOFF_BAD)/antenna.log; exit 1; }
	@sed '/^MACRO BUFx4f_ASAP7_75t_R$$/,/^END BUFx4f_ASAP7_75t_R$$/ s/^\(  PIN\|  END\) Y$$/\1 Z/' \
		$(firstword $(call kit_list,CELL_LEFS)) > $(HANDOFF_BAD)/cells.lef
	@if $(PYTHON_EXE) flow/handoff/cell_antenna.py --lef $(HANDOFF_BAD)/cells.lef --gds $(firstword $(call kit_list,CELL_GDS)) \
		--out $(HANDOFF_BAD)/cell_antenna.txt > $(HANDOFF_BAD)/cell_antenna.log 2>&1; then \
		echo "handoff-checks-bad: the cell measurement passed a pin without layout"; exit 1; fi
	@grep -m1 'BUFx4f_ASAP7_75t_R Z' $(HANDOFF_BAD)/cell_antenna.log || { tail -3 $(HANDOFF_BAD)/cell_antenna.log; exit 1; }
	@awk '/^set_output_delay -clock clk -max/ && /rast0_valid/ { $$5 = sprintf("%.2f", $$5 + 1) } { print }' \
		$(HANDOFF_SDC_DIR)/binner.func.SS.sdc > $(HANDOFF_BAD)/binner.func.SS.sdc
	@cmp -s $(HANDOFF_SDC_DIR)/binner.func.SS.sdc $(HANDOFF_BAD)/binner.func.SS.sdc && \
		{ echo "handoff-checks-bad: no raster output delay was changed"; exit 1; } || true
	@$(call handoff_run,flow/handoff/slack.tcl,bad_sdc,DESIGN_VIEW=routed CORNER=SS SDC=$(HANDOFF_BAD)/binner.func.SS.sdc \
		TOP_SPEF=$(TOP_VIEWS)/binner_SS.spef FIGURES=$(HANDOFF_BAD)/handoff.func.SS.txt)
	@if tclsh flow/handoff/compare.tcl "bad constraints" slack $(HANDOFF_SDC_TOLERANCE) $(HANDOFF_WORK)/figures/signoff.func.SS.txt \
		$(HANDOFF_BAD)/handoff.func.SS.txt > $(HANDOFF_BAD)/constraints.txt; then \
		cat $(HANDOFF_BAD)/constraints.txt; echo "handoff-checks-bad: the constraint check passed a changed file"; exit 1; fi
	@grep -m3 '^FAIL' $(HANDOFF_BAD)/constraints.txt
	@$(call handoff_run,flow/handoff/slack.tcl,bad_model,DESIGN_VIEW=model CORNER=FF SDC=$(HANDOFF_SDC_DIR)/binner.func.FF.sdc \
		MODEL_LIB=$(TOP_VIEWS)/binner_SS.lib FIGURES=$(HANDOFF_BAD)/model.func.FF.txt)
	@if tclsh flow/handoff/compare.tcl "bad model" ports $(HANDOFF_MODEL_TOLERANCE) $(HANDOFF_WORK)/figures/handoff.func.FF.txt \
		$(HANDOFF_BAD)/model.func.FF.txt > $(HANDOFF_BAD)/model.txt; then \
		cat $(HANDOFF_BAD)/model.txt; echo "handoff-checks-bad: the model check passed the slow model at the fast corner"; exit 1; fi
	@grep -m3 '^FAIL' $(HANDOFF_BAD)/model.txt
	@$(call handoff_run,flow/handoff/slack.tcl,bad_shift_model,DESIGN_VIEW=model CORNER=FF SDC=$(HANDOFF_SDC_DIR)/binner.shift.FF.sdc \
		MODEL_LIB=$(TOP_VIEWS)/binner_shift_SS.lib FIGURES=$(HANDOFF_BAD)/model.shift.FF.txt)
	@if tclsh flow/handoff/compare.tcl "bad shift model" ports $(HANDOFF_MODEL_TOLERANCE) $(HANDOFF_WORK)/figures/handoff.shift.FF.txt \
		$(HANDOFF_BAD)/model.shift.FF.txt > $(HANDOFF_BAD)/shift_model.txt; then \
		cat $(HANDOFF_BAD)/shift_model.txt; echo "handoff-checks-bad: the model check passed the slow shift model at the fast corner"; exit 1; fi
	@grep -m3 '^FAIL' $(HANDOFF_BAD)/shift_model.txt
	@echo "handoff-checks-bad: every check failed on its bad input"
