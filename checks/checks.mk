# project checks beside sign-off

CHECKS_DIR := $(BUILD)/checks
CHECKS_BAD := $(CHECKS_DIR)/bad
OPENROAD ?= openroad
STA ?= sta
KIT_TCL_FILE := $(KIT_DIR)/kit.tcl
PARTITION_RUN ?= $(BUILD)/signoff/binner_partition
TOP_RUN ?= $(BUILD)/signoff/binner
PARTITION_VIEW_DIR := $(BUILD)/partition/views

# netlists of the stage under check
# CHECKS_STAGE=final takes the netlists that the sign-off runs wrote.
CHECKS_STAGE ?= place
ifeq ($(CHECKS_STAGE),final)
CHECK_PARTITION_NETLIST := $(PARTITION_RUN)/layout/final.v
CHECK_TOP_NETLIST := $(TOP_RUN)/layout/final.v
else
CHECK_PARTITION_NETLIST := $(BUILD)/partition/2_place.v
CHECK_TOP_NETLIST := $(CHECKS_DIR)/top/place.v
endif

# outputs of a sign-off run that has not been made
$(BUILD)/signoff/%:
	@echo "FAIL $@ is missing, since the sign-off run of its level has not written it"; exit 1

# The flow writes no netlist of the placed top, so one is written from its DEF.
$(CHECKS_DIR)/top/place.v: $(BUILD)/top/place.def checks/write_netlist.tcl
	@mkdir -p $(@D)
	@KIT_TCL=$(KIT_TCL_FILE) EXTRA_LEFS=$(PARTITION_VIEW_DIR)/binner_partition.lef NETLIST_DEF=$< NETLIST_OUT=$@ \
		$(OPENROAD) -exit -no_splash checks/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
		{ tail -5 $(@D)/write_netlist.log; echo "FAIL netlist: no netlist from $<"; rm -f $@; exit 1; }

.PHONY: clock-insertion checks check-scan-partition check-scan-top check-scan-bad check-reset-rtl check-reset-bad \
	check-vt-mix check-vt-bad check-ir check-ir-bad check-flat-timing check-flat-timing-dry \
	check-flat-timing-bad check-clock-skew check-clock-skew-dry check-clock-skew-bad check-hold-cells check-hold-cells-bad

# scan shift
# RVT models are read from the installed platform, LVT models from the kit set-up.
CHECK_RVT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CHECK_LVT_MODELS = $(foreach model,$(call kit_list,CELL_MODELS),$(if $(findstring _LVT_,$(model)),$(model)))
CHECK_GATE_MODELS = $(CHECK_RVT_MODELS) $(CHECK_LVT_MODELS) checks/physical_cells.sv \
	tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv

# $(call scan_check,name,top,netlists,defines)
# The chain count and the shift length come from the traced netlist.
scan_check = mkdir -p $(CHECKS_DIR)/scan && rm -f $(CHECKS_DIR)/scan/$(1).* && \
	if [ -z "$(CHECK_RVT_MODELS)" ] || [ -z "$(CHECK_LVT_MODELS)" ]; then \
		echo "FAIL scan_shift $(1): cell models not found (FLOW_HOME is '$(FLOW_HOME)')"; exit 1; fi && \
	python3 checks/scan_chains.py trace --top $(2) --out $(CHECKS_DIR)/scan/$(1).json $(3) && \
	if ! $(call CHECK_GATE_SIM,scan_tb,$(4),$(CHECK_GATE_MODELS) $(3) checks/scan_tb.sv,\
		$$(cat $(CHECKS_DIR)/scan/$(1).options) +shift=$(CHECKS_DIR)/scan/$(1).shift) > $(CHECKS_DIR)/scan/$(1).log 2>&1; then \
		tail -5 $(CHECKS_DIR)/scan/$(1).log; echo "FAIL scan_shift $(1): the simulation failed"; exit 1; fi && \
	python3 checks/scan_chains.py judge --chains $(CHECKS_DIR)/scan/$(1).json --shift $(CHECKS_DIR)/scan/$(1).shift

check-scan-partition: $(CHECK_PARTITION_NETLIST) | $(KIT_DIR)/kit.mk
	@$(call scan_check,partition,binner_partition,$(CHECK_PARTITION_NETLIST),SCAN_DUT=binner_partition)

check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) | $(KIT_DIR)/kit.mk
	@$(call scan_check,top,binner,$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST),SCAN_DUT=binner SCAN_AXI_CLOCK)

# The check must fail on the placed partition with one flop's scan enable tied low.
check-scan-bad: $(BUILD)/partition/2_place.v | $(KIT_DIR)/kit.mk
	@mkdir -p $(CHECKS_BAD)
	@python3 checks/bad/scan_enable_cut.py $< $(CHECKS_BAD)/scan_enable_cut.v
	@if ( $(call scan_check,bad,binner_partition,$(CHECKS_BAD)/scan_enable_cut.v,SCAN_DUT=binner_partition) ) \
		> $(CHECKS_BAD)/scan.log 2>&1; then echo "check-scan-bad: the scan check passed a cut scan enable"; exit 1; fi
	@grep '^FAIL scan_shift' $(CHECKS_BAD)/scan.log || { echo "check-scan-bad: no chain failed"; exit 1; }

# four-state reset
CHECK_RTL_FILES = $(filter-out tb/binner_tb%,$(shell cat tb/bench.f))

# $(call reset_check,name,files)
reset_check = mkdir -p $(CHECKS_DIR)/reset && \
	$(call CHECK_RTL_SIM,reset_tb,$(2) checks/reset_tb.sv) > $(CHECKS_DIR)/reset/$(1).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|reset_known)' $(CHECKS_DIR)/reset/$(1).log; \
	if ! grep -q '^reset_known: ' $(CHECKS_DIR)/reset/$(1).log; then \
		tail -5 $(CHECKS_DIR)/reset/$(1).log; echo "FAIL reset_known $(1): the simulation ended without its summary"; exit 1; fi; \
	exit $$status

check-reset-rtl:
	@$(call reset_check,rtl,$(CHECK_RTL_FILES))

# The check must fail on the RTL with the geometry ready flop left without reset.
check-reset-bad:
	@mkdir -p $(CHECKS_BAD)/rtl
	@python3 checks/bad/unreset_ready.py rtl/geom_input.sv $(CHECKS_BAD)/rtl/geom_input.sv
	@if ( $(call reset_check,bad,$(patsubst %rtl/geom_input.sv,$(CHECKS_BAD)/rtl/geom_input.sv,$(CHECK_RTL_FILES))) ) \
		> $(CHECKS_BAD)/reset.log 2>&1; then echo "check-reset-bad: the reset check passed an unreset ready flop"; exit 1; fi
	@grep '^FAIL reset_known geom_ready' $(CHECKS_BAD)/reset.log || { echo "check-reset-bad: geom_ready not found unknown"; exit 1; }

# Vt mix and library set
VT_NETLISTS = partition/synth=binner_partition=$(SYNTH_DIR)/binner_partition/synth.v \
	partition/place=binner_partition=$(BUILD)/partition/2_place.v \
	partition/final=binner_partition=$(PARTITION_RUN)/layout/final.v \
	top/synth=binner=$(TOP_NETLIST) \
	top/place=binner=$(CHECKS_DIR)/top/place.v \
	top/final=binner=$(TOP_RUN)/layout/final.v

check-vt-mix: $(CHECKS_DIR)/top/place.v
	@python3 checks/vt_mix.py --kit $(KIT_DIR)/kit.mk $(VT_NETLISTS)

# The check must fail on the placed partition with ten SLVT cells and most RVT cells made LVT.
check-vt-bad:
	@mkdir -p $(CHECKS_BAD)
	@python3 checks/bad/swap_vt.py $(BUILD)/partition/2_place.v $(CHECKS_BAD)/swap_vt.v
	@if python3 checks/vt_mix.py --kit $(KIT_DIR)/kit.mk bad=binner_partition=$(CHECKS_BAD)/swap_vt.v \
		> $(CHECKS_BAD)/vt.log 2>&1; then echo "check-vt-bad: the Vt check passed a bad netlist"; exit 1; fi
	@grep '^FAIL vt_mix bad' $(CHECKS_BAD)/vt.log
	@grep -q 'SLVT instances' $(CHECKS_BAD)/vt.log && grep -q 'RVT under' $(CHECKS_BAD)/vt.log

# hold cells of the 900 MHz grade (release 1.4): a partition and the block
check-hold-cells: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	@python3 checks/hold_cells.py --partition $(CHECK_PARTITION_NETLIST) --top $(CHECK_TOP_NETLIST)

# The check must fail on the partition's netlist with 1,600 hold cells added.
check-hold-cells-bad: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS_BAD)
	@python3 checks/bad/extra_hold_cells.py $(CHECK_PARTITION_NETLIST) $(CHECKS_BAD)/extra_hold_cells.v
	@if python3 checks/hold_cells.py --partition $(CHECKS_BAD)/extra_hold_cells.v \
		--top $(CHECK_TOP_NETLIST) > $(CHECKS_BAD)/hold_cells.log 2>&1; then \
		echo "check-hold-cells-bad: the hold cell check passed 1,600 added cells"; exit 1; fi
	@grep '^FAIL hold_cells partition' $(CHECKS_BAD)/hold_cells.log

# static IR drop of both levels
IR_LEVELS = partition=$(PARTITION_RUN)/report.json=signoff/binner_partition$(G).limits.toml \
	top=$(TOP_RUN)/report.json=signoff/binner$(G).limits.toml

check-ir:
	@python3 checks/ir_sum.py $(IR_LEVELS)

# The check must fail on a top over its share and on a top without a figure.
check-ir-bad:
	@python3 checks/bad/ir_reports.py $(CHECKS_BAD)/ir
	@for top in top_over top_missing; do \
		if python3 checks/ir_sum.py partition=$(CHECKS_BAD)/ir/partition.json=signoff/binner_partition$(G).limits.toml \
			top=$(CHECKS_BAD)/ir/$$top.json=signoff/binner$(G).limits.toml > $(CHECKS_BAD)/ir_$$top.log; then \
			echo "check-ir-bad: $$top passed"; exit 1; fi; \
		grep '^FAIL' $(CHECKS_BAD)/ir_$$top.log; \
	done

# flat timing across both levels
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SESSIONS := 3
# sign-off names its parasitics by the kit's corner
SPEF_slow := SS
SPEF_fast := FF

# $(call flat_timing,out_dir,top_netlist,partition_netlist,spef_dir_top,spef_dir_partition,clock_tree)
# Each mode and corner is a session of its own, three at a time.
flat_timing = mkdir -p $(1) && rm -f $(1)/*.log && \
	{ $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),echo $(mode) $(corner) $(SPEF_$(corner));)) } | \
	xargs -P $(FLAT_SESSIONS) -L 1 sh -c 'KIT_TCL=$(KIT_TCL_FILE) FLAT_MODE=$$0 FLAT_CORNER=$$1 \
		FLAT_TOP_NETLIST=$(2) FLAT_PARTITION_NETLIST=$(3) FLAT_TOP_SPEF=$(4)/$$2.spef \
		FLAT_PARTITION_SPEF=$(5)/$$2.spef FLAT_SDC=constraints/binner$(G).$$0.sdc FLAT_CLOCK_TREE=$(6) \
		FLAT_REPORT=$(1)/$$0_$$1 $(STA) -no_splash -exit checks/flat_timing.tcl > $(1)/$$0_$$1.log 2>&1; true'; \
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		log=$(1)/$${mode}_$$corner.log; \
		grep -E '^(PASS|FAIL) flat_timing' $$log || true; \
		if grep -q '^FAIL' $$log; then status=1; \
		elif ! grep -q "^flat_timing $$mode $$corner done" $$log; then \
			tail -3 $$log; echo "FAIL flat_timing $$mode $$corner: the session ended early, see $$log"; status=1; fi; \
	done; done; exit $$status

# $(call snapshot,run_dir,copy_dir)
# A sign-off run empties its folder when it starts, so its netlist and
# parasitics are copied once the run has written its report, and the copy
# is refused if a new run began meanwhile.
snapshot = if [ ! -f $(1)/report.json ]; then \
		echo "FAIL $(1) has no report.json, so its sign-off run has not finished"; exit 1; fi && \
	rm -rf $(2) && mkdir -p $(2) && \
	cp $(1)/report.json $(1)/layout/final.v $(foreach corner,$(FLAT_CORNERS),$(1)/parasitics/$(SPEF_$(corner)).spef) $(2)/ && \
	if ! cmp -s $(1)/report.json $(2)/report.json; then \
		echo "FAIL $(1) changed while it was copied"; exit 1; fi

check-flat-timing:
	@$(call snapshot,$(PARTITION_RUN),$(CHECKS_DIR)/flat/partition) && $(call snapshot,$(TOP_RUN),$(CHECKS_DIR)/flat/top) && \
	$(call flat_timing,$(CHECKS_DIR)/flat,$(CHECKS_DIR)/flat/top/final.v,$(CHECKS_DIR)/flat/partition/final.v,$(CHECKS_DIR)/flat/top,$(CHECKS_DIR)/flat/partition,1)

# Placement estimates stand in for extracted parasitics here, so a pass of
# this dry run signs nothing off.
ESTIMATE_DIR := $(CHECKS_DIR)/estimate

$(ESTIMATE_DIR)/partition/SS.spef: $(BUILD)/partition/2_place.def checks/estimate_spef.tcl
	@mkdir -p $(@D)
	@KIT_TCL=$(KIT_TCL_FILE) EXTRA_LEFS= EXTRA_LIBS= ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ \
		$(OPENROAD) -exit -no_splash checks/estimate_spef.tcl > $(@D)/estimate.log 2>&1 || \
		{ tail -5 $(@D)/estimate.log; rm -f $@; exit 1; }
	@ln -sf SS.spef $(@D)/FF.spef

$(ESTIMATE_DIR)/top/SS.spef: $(BUILD)/top/place.def checks/estimate_spef.tcl
	@mkdir -p $(@D)
	@KIT_TCL=$(KIT_TCL_FILE) EXTRA_LEFS=$(PARTITION_VIEW_DIR)/binner_partition.lef \
		EXTRA_LIBS=$(PARTITION_VIEW_DIR)/binner_partition_SS.lib ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ \
		$(OPENROAD) -exit -no_splash checks/estimate_spef.tcl > $(@D)/estimate.log 2>&1 || \
		{ tail -5 $(@D)/estimate.log; rm -f $@; exit 1; }
	@ln -sf SS.spef $(@D)/FF.spef

check-flat-timing-dry: $(ESTIMATE_DIR)/partition/SS.spef $(ESTIMATE_DIR)/top/SS.spef $(CHECKS_DIR)/top/place.v
	@echo "dry run on placed databases with estimated parasitics"
	@$(call flat_timing,$(CHECKS_DIR)/flat-dry,$(CHECKS_DIR)/top/place.v,$(BUILD)/partition/2_place.v,$(ESTIMATE_DIR)/top,$(ESTIMATE_DIR)/partition,0)

# The check must fail when a level's parasitics are missing.
check-flat-timing-bad: $(CHECKS_DIR)/top/place.v
	@mkdir -p $(CHECKS_BAD)/no_parasitics
	@rm -f $(CHECKS_BAD)/no_parasitics/*.spef
	@if ( $(call flat_timing,$(CHECKS_BAD)/flat,$(CHECKS_DIR)/top/place.v,$(BUILD)/partition/2_place.v,$(CHECKS_BAD)/no_parasitics,$(CHECKS_BAD)/no_parasitics,0) ) \
		> $(CHECKS_BAD)/flat.log 2>&1; then echo "check-flat-timing-bad: flat timing passed without parasitics"; exit 1; fi
	@grep -m 2 'is missing' $(CHECKS_BAD)/flat.log

# clock skew and insertion delay, for information
SKEW_CORNERS := slow fast

# $(call clock_skew,out_dir,level,top,netlist,spef_dir,sdc,extra_lib_pattern,clock_tree)
# The partition's timing views and the parasitics share the kit's corner names.
clock_skew = mkdir -p $(1) && status=0 && \
	for corner in $(SKEW_CORNERS); do \
		case $$corner in slow) view=SS;; fast) view=FF;; esac; \
		log=$(1)/$(2)_$$corner.log; \
		KIT_TCL=$(KIT_TCL_FILE) SKEW_LEVEL=$(2) SKEW_CORNER=$$corner SKEW_TOP=$(3) SKEW_NETLIST=$(4) \
			SKEW_SPEF=$(5)/$$view.spef SKEW_SDC=$(6) SKEW_EXTRA_LIBS="$(subst VIEW,$$view,$(7))" \
			SKEW_CLOCK_TREE=$(8) SKEW_REPORT=$(1)/$(2)_$$corner.rpt \
			$(STA) -no_splash -exit checks/clock_skew.tcl > $$log 2>&1; \
		grep -E '^(PASS|FAIL) clock_skew' $$log; \
		if grep -q '^FAIL' $$log || ! grep -q "^clock_skew $(2) $$corner done" $$log; then \
			grep -q '^FAIL' $$log || { tail -3 $$log; echo "FAIL clock_skew $(2) $$corner: the session ended early"; }; \
			status=1; fi; \
	done; exit $$status

check-clock-skew:
	@status=0; \
	( $(call snapshot,$(PARTITION_RUN),$(CHECKS_DIR)/skew/partition) && \
	$(call clock_skew,$(CHECKS_DIR)/skew,partition,binner_partition,$(CHECKS_DIR)/skew/partition/final.v,$(CHECKS_DIR)/skew/partition,constraints/binner_partition$(G).func.sdc,,1) ) || status=1; \
	( $(call snapshot,$(TOP_RUN),$(CHECKS_DIR)/skew/top) && \
	$(call clock_skew,$(CHECKS_DIR)/skew,top,binner,$(CHECKS_DIR)/skew/top/final.v,$(CHECKS_DIR)/skew/top,constraints/binner$(G).func.sdc,$(PARTITION_VIEW_DIR)/binner_partition_VIEW.lib,1) ) || status=1; \
	exit $$status

check-clock-skew-dry: $(ESTIMATE_DIR)/partition/SS.spef $(ESTIMATE_DIR)/top/SS.spef $(CHECKS_DIR)/top/place.v
	@echo "dry run on placed databases with estimated parasitics and no clock tree"
	@status=0; \
	( $(call clock_skew,$(CHECKS_DIR)/skew-dry,partition,binner_partition,$(BUILD)/partition/2_place.v,$(ESTIMATE_DIR)/partition,constraints/binner_partition$(G).func.sdc,,0) ) || status=1; \
	( $(call clock_skew,$(CHECKS_DIR)/skew-dry,top,binner,$(CHECKS_DIR)/top/place.v,$(ESTIMATE_DIR)/top,constraints/binner$(G).func.sdc,$(PARTITION_VIEW_DIR)/binner_partition_VIEW.lib,0) ) || status=1; \
	exit $$status

# The check must fail on constraints that define no clock.
check-clock-skew-bad: $(ESTIMATE_DIR)/partition/SS.spef
	@mkdir -p $(CHECKS_BAD)
	@echo "set_load 4 [all_outputs]" > $(CHECKS_BAD)/no_clock.sdc
	@if ( $(call clock_skew,$(CHECKS_BAD)/skew,partition,binner_partition,$(BUILD)/partition/2_place.v,$(ESTIMATE_DIR)/partition,$(CHECKS_BAD)/no_clock.sdc,,0) ) \
		> $(CHECKS_BAD)/skew.log 2>&1; then echo "check-clock-skew-bad: the skew check read figures without a clock"; exit 1; fi
	@grep -m 1 '^FAIL clock_skew' $(CHECKS_BAD)/skew.log

# gated SRAM clocks (the grade, since release 1.3)
# Every sign-off bench run of the grade on its RTL, with a check at each
# gated SRAM clock pin that no edge comes with the enable low outside shift.
# The bench reads its cases from the grade's copy of the sources.
SRAM_CLOCK_DESIGN := designs/binner_900.json
SRAM_CLOCK_BENCH = $(addprefix $(abspath $(GRADE_SRC))/,$(shell cat tb/bench.f))

# $(call sram_clock_check,name,files)
sram_clock_check = mkdir -p $(CHECKS_DIR)/sram_clock/$(1) && \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(SRAM_CLOCK_DESIGN) > $(CHECKS_DIR)/sram_clock/$(1)/runs.txt && \
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(SRAM_CLOCK_DESIGN)) && \
	failed=0; runs=0; \
	while read -r plusargs; do \
		runs=$$((runs + 1)); log=$(abspath $(CHECKS_DIR))/sram_clock/$(1)/run$$runs.log; \
		if ( cd $(GRADE_SRC) && $(call CHECK_RTL_SIM,binner_tb,$(2) $(CURDIR)/checks/sram_clock_check.sv) $$plusargs +period_ns=$$period ) \
			< /dev/null > $$log 2>&1 && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '^FAIL' $$log; then \
			echo "pass sram_clock $(1) $$plusargs"; \
		else grep -m 1 '^FAIL' $$log; echo "FAIL sram_clock $(1) $$plusargs, see $$log"; failed=$$((failed + 1)); fi; \
	done < $(CHECKS_DIR)/sram_clock/$(1)/runs.txt; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

check-sram-clock: $(GRADE_SRC)/applied.txt
	@$(call sram_clock_check,rtl,$(SRAM_CLOCK_BENCH))

# The check must fail with one mask macro's read clock gate held open by its test enable.
check-sram-clock-bad: $(GRADE_SRC)/applied.txt
	@mkdir -p $(CHECKS_BAD)/rtl
	@python3 checks/bad/sram_gate_open.py $(GRADE_SRC)/rtl/sram_mask.sv $(abspath $(CHECKS_BAD))/rtl/sram_mask.sv
	@if ( $(call sram_clock_check,bad,$(patsubst %rtl/sram_mask.sv,$(abspath $(CHECKS_BAD))/rtl/sram_mask.sv,$(SRAM_CLOCK_BENCH))) ) \
		> $(CHECKS_BAD)/sram_clock.log 2>&1; then echo "check-sram-clock-bad: the check passed a gate held open"; exit 1; fi
	@grep -m 1 '^FAIL sram_clock .*u_read_clock_check' $(CHECKS_BAD)/sram_clock.log || \
		{ echo "check-sram-clock-bad: no edge found with the read enable low"; exit 1; }

# all checks
# Each check runs even when an earlier one failed, and the last line counts them.
CHECK_STEPS := check-scan-partition check-scan-top check-scan-bad check-reset-rtl check-reset-bad \
	check-vt-mix check-vt-bad check-ir check-ir-bad check-flat-timing check-flat-timing-bad \
	check-clock-skew check-clock-skew-bad check-partition check-top \
	$(if $(GRADE),check-sram-clock check-sram-clock-bad check-hold-cells check-hold-cells-bad)

checks:
	@passed=0; failed=0; missed=""; \
	for step in $(CHECK_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed checks:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# clock insertion and worst slack between the clocks, for the integration notes
INSERTION_CORNERS := slow typical fast
SPEF_typical := TT

clock-insertion:
	@mkdir -p $(CHECKS_DIR)/insertion && status=0 && \
	for corner in $(INSERTION_CORNERS); do \
		case $$corner in slow) view=SS;; typical) view=TT;; fast) view=FF;; esac; \
		log=$(CHECKS_DIR)/insertion/$$corner.log; \
		KIT_TCL=$(KIT_TCL_FILE) INSERTION_CORNER=$$corner INSERTION_TOP_NETLIST=$(TOP_RUN)/layout/final.v \
			INSERTION_PARTITION_NETLIST=$(PARTITION_RUN)/layout/final.v INSERTION_TOP_SPEF=$(TOP_RUN)/parasitics/$$view.spef \
			INSERTION_PARTITION_SPEF=$(PARTITION_RUN)/parasitics/$$view.spef INSERTION_SDC=constraints/binner$(G).func.sdc \
			$(STA) -no_splash -exit checks/clock_insertion.tcl > $$log 2>&1; \
		grep -E '^(FAIL )?clock_insertion' $$log | grep -v ' done$$'; \
		grep -q "^clock_insertion $$corner done" $$log || { tail -3 $$log; status=1; }; \
	done; exit $$status
