# binner top layout

TOP_DIR := $(BUILD)/top
TOP_NETLIST ?= $(SYNTH_DIR)/binner/synth.v
TOP_SDC := constraints/binner.func.sdc
TOP_THREADS := 4
TOP_PARTITION_VIEWS ?= $(BUILD)/partition/views
TOP_LIMITS := signoff/binner.limits.toml
OPENROAD ?= openroad

TOP_ENV := KIT_TCL=$(KIT_DIR)/kit.tcl TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) TOP_RESULTS=$(TOP_DIR) THREADS=$(TOP_THREADS) HOOKS_DIR=tools/hooks
TOP_VIEW_FILES := $(addprefix $(TOP_PARTITION_VIEWS)/binner_partition,.lef _SS.lib _TT.lib _FF.lib)
TOP_COMMON := flow/top/common.tcl flow/top/settings.tcl tools/tools.mk $(KIT_STAMP)
TOP_CONSTRAINTS := $(TOP_SDC) constraints/binner.ports.sdc constraints/derates.sdc constraints/drivers.sdc

# $(call top_stage,script,log)
# The stage's outputs are removed when it fails, so that make runs it again.
top_stage = mkdir -p $(TOP_DIR)/logs && start=$$(date +%s) && \
	if $(TOP_ENV) $(PNR_RUN) $(1) > $(TOP_DIR)/logs/$(2).log 2>&1; then \
		echo "$(2): $$(( $$(date +%s) - start )) s"; \
	else \
		tail -25 $(TOP_DIR)/logs/$(2).log; rm -f $@; \
		echo "$(2): failed after $$(( $$(date +%s) - start )) s, see $(TOP_DIR)/logs/$(2).log"; exit 1; \
	fi

# $(call top_check,def,stage)
top_check = KIT_TCL=$(KIT_DIR)/kit.tcl PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) CHECK_LIMITS=$(TOP_LIMITS) \
	CHECK_DEF=$(1) CHECK_STAGE=$(2) $(OPENROAD) -exit -no_splash flow/top/check.tcl

.PHONY: floorplan-top place-top check-top check-top-bad picture-top

floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb
picture-top: $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png

# outline, partitions, keep-out, pins, taps, power grid and scan flops
TOP_FLOORPLAN_INPUTS := $(TOP_COMMON) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl \
	flow/top/scan_through.tcl flow/scripts/scan_insert.tcl

$(TOP_DIR)/floorplan.odb: $(call stamp,top-floorplan,$(TOP_FLOORPLAN_INPUTS),$(PNR_RUN)) \
		$(TOP_NETLIST) $(TOP_VIEW_FILES) | $(KIT_DIR)/kit.mk
	@$(call top_stage,flow/top/floorplan.tcl,floorplan)
	@grep '^floorplan: ' $(TOP_DIR)/logs/floorplan.log

# timing-driven placement, top chains and design repair
TOP_PLACE_INPUTS := $(TOP_COMMON) $(TOP_CONSTRAINTS) flow/top/place.tcl flow/scripts/read_constraints.tcl \
	flow/scripts/scan_stitch.tcl flow/scripts/check_supplies.tcl $(wildcard tools/hooks/top_place_*.tcl)

$(TOP_DIR)/place.odb: $(call stamp,top-place,$(TOP_PLACE_INPUTS),$(PNR_RUN)) $(TOP_DIR)/floorplan.odb
	@$(call top_stage,flow/top/place.tcl,place)
	@cat $(TOP_DIR)/reports/place_summary.txt $(TOP_DIR)/reports/paths.rpt

# floorplan and scan targets on the placed top, and once on a bad floorplan
check-top: $(TOP_DIR)/place.odb check-top-bad
	@mkdir -p $(TOP_DIR)/check; status=0; \
	for stage in floorplan place; do \
		echo "$$stage:"; \
		$(call top_check,$(TOP_DIR)/$$stage.def,$$stage) > $(TOP_DIR)/check/$$stage.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|info|floorplan check)' $(TOP_DIR)/check/$$stage.log; \
	done; exit $$status

# The bad floorplan holds five faults, and the check must name each of them.
check-top-bad: $(TOP_DIR)/floorplan.odb
	@mkdir -p $(TOP_DIR)/check
	@KIT_TCL=$(KIT_DIR)/kit.tcl PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) GOOD_DEF=$(TOP_DIR)/floorplan.def \
		BAD_DEF=$(TOP_DIR)/check/bad_floorplan.def $(OPENROAD) -exit -no_splash flow/top/tests/bad_floorplan.tcl \
		> $(TOP_DIR)/check/bad_floorplan.log 2>&1
	@if $(call top_check,$(TOP_DIR)/check/bad_floorplan.def,floorplan) > $(TOP_DIR)/check/bad_check.log 2>&1; then \
		echo "check-top-bad: the check passed a bad floorplan"; exit 1; fi
	@for name in partitions channels keep-out keep-out-empty pins; do \
		grep -q "^FAIL $$name " $(TOP_DIR)/check/bad_check.log || { echo "check-top-bad: $$name fault not found"; exit 1; }; \
	done
	@echo "check-top-bad: all five faults found"

$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb flow/top/picture.tcl
	KIT_TCL=$(KIT_DIR)/kit.tcl PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) PICTURE_DEF=$(TOP_DIR)/$*.def \
		PICTURE_PNG=$@ PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/top/picture.tcl \
		> $(TOP_DIR)/logs/picture_$*.log 2>&1
