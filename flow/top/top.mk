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

.PHONY: floorplan-top place-top cts-top route-top gds-top final-top check-top check-top-bad picture-top

floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds
final-top: $(TOP_DIR)/final.gds $(TOP_DIR)/reports/ir_preview.txt $(TOP_DIR)/check/route.log
picture-top: $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png $(TOP_DIR)/final.png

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

# clock trees, balanced against the partitions' insertion delay, and repair
TOP_STAGE_INPUTS := $(TOP_COMMON) $(TOP_CONSTRAINTS) flow/top/clocks.tcl flow/scripts/read_constraints.tcl \
	flow/scripts/check_supplies.tcl $(wildcard tools/hooks/top_parasitics.tcl)

$(TOP_DIR)/cts.odb: $(call stamp,top-cts,$(TOP_STAGE_INPUTS) flow/top/cts.tcl,$(PNR_RUN)) $(TOP_DIR)/place.odb
	@$(call top_stage,flow/top/cts.tcl,cts)
	@cat $(TOP_DIR)/reports/clock_final.txt $(TOP_DIR)/reports/cts_summary.txt

# global route and repair on its parasitics
$(TOP_DIR)/groute.odb: $(call stamp,top-groute,$(TOP_STAGE_INPUTS) flow/top/groute.tcl,$(PNR_RUN)) $(TOP_DIR)/cts.odb
	@$(call top_stage,flow/top/groute.tcl,groute)
	@grep -E '^\[INFO GRT-(9011|0018)\]|^Total ' $(TOP_DIR)/logs/groute.log | tail -3
	@cat $(TOP_DIR)/reports/groute_summary.txt

# detailed route and fillers; the views are written ahead of extraction
$(TOP_DIR)/final.odb: $(call stamp,top-route,$(TOP_STAGE_INPUTS) flow/top/route.tcl \
		$(wildcard tools/hooks/top_route_*.tcl),$(PNR_RUN)) $(TOP_DIR)/groute.odb
	@$(call top_stage,flow/top/route.tcl,route)
	@grep -E 'DRT-0199' $(TOP_DIR)/logs/route.log | tail -1
	@cat $(TOP_DIR)/reports/clock_route.txt $(TOP_DIR)/reports/route_summary.txt

# the routed top with the cells' and the partition's layouts
TOP_PARTITION_GDS ?= $(BUILD)/partition/final.gds
PYTHON_EXE ?= python3

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb flow/top/gds.py $(TOP_PARTITION_GDS)
	@start=$$(date +%s); \
	if $(PYTHON_EXE) flow/top/gds.py --def $(TOP_DIR)/final.def --lyt $(call kit_list,KIT_PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(call kit_list,TECH_LEF) $(call kit_list,CELL_LEFS) $(TOP_PARTITION_VIEWS)/binner_partition.lef) \
		$(addprefix --cell-gds ,$(call kit_list,CELL_GDS)) --partition-gds $(TOP_PARTITION_GDS) \
		--allow-empty 'fake*' --out $@.part > $(TOP_DIR)/logs/gds.log 2>&1; then \
		mv $@.part $@; tail -2 $(TOP_DIR)/logs/gds.log; echo "gds: $$(( $$(date +%s) - start )) s"; \
	else \
		rm -f $@.part; tail -5 $(TOP_DIR)/logs/gds.log; exit 1; \
	fi

# static drop at the bumps, a preview of the sign-off figure
$(TOP_DIR)/reports/ir_preview.txt: $(call stamp,top-power,$(TOP_COMMON) flow/top/power.tcl flow/top/clocks.tcl \
		$(wildcard tools/hooks/top_parasitics.tcl),$(PNR_RUN)) $(TOP_DIR)/final.odb
	@$(call top_stage,flow/top/power.tcl,power)
	@cat $@

# floorplan and scan targets on the placed top, and once on a bad floorplan
check-top: $(TOP_DIR)/place.odb check-top-bad
	@mkdir -p $(TOP_DIR)/check; status=0; \
	for stage in floorplan place; do \
		echo "$$stage:"; \
		$(call top_check,$(TOP_DIR)/$$stage.def,$$stage) > $(TOP_DIR)/check/$$stage.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|info|floorplan check)' $(TOP_DIR)/check/$$stage.log; \
	done; exit $$status

# floorplan, scan and wiring targets on the routed top
$(TOP_DIR)/check/route.log: $(TOP_DIR)/final.odb flow/top/check.tcl
	@mkdir -p $(@D)
	@echo "route:"; if $(call top_check,$(TOP_DIR)/final.def,route) > $@.part 2>&1; then \
		mv $@.part $@; grep -E '^(PASS|FAIL|info)' $@; \
	else grep -E '^(PASS|FAIL|info|floorplan check)' $@.part; exit 1; fi

# The bad floorplan holds six faults, and the check must name each of them.
check-top-bad: $(TOP_DIR)/floorplan.odb
	@mkdir -p $(TOP_DIR)/check
	@KIT_TCL=$(KIT_DIR)/kit.tcl PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) GOOD_DEF=$(TOP_DIR)/floorplan.def \
		BAD_DEF=$(TOP_DIR)/check/bad_floorplan.def $(OPENROAD) -exit -no_splash flow/top/tests/bad_floorplan.tcl \
		> $(TOP_DIR)/check/bad_floorplan.log 2>&1
	@if $(call top_check,$(TOP_DIR)/check/bad_floorplan.def,floorplan) > $(TOP_DIR)/check/bad_check.log 2>&1; then \
		echo "check-top-bad: the check passed a bad floorplan"; exit 1; fi
	@for name in partitions channels keep-out keep-out-empty pins routed-wires; do \
		grep -q "^FAIL $$name " $(TOP_DIR)/check/bad_check.log || { echo "check-top-bad: $$name fault not found"; exit 1; }; \
	done
	@echo "check-top-bad: all six faults found"

$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb flow/top/picture.tcl
	KIT_TCL=$(KIT_DIR)/kit.tcl PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) PICTURE_DEF=$(TOP_DIR)/$*.def \
		PICTURE_PNG=$@ PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/top/picture.tcl \
		> $(TOP_DIR)/logs/picture_$*.log 2>&1
