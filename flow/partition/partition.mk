# binner_partition layout

PARTITION_DIR := $(BUILD)/partition
PARTITION_NETLIST := $(SYNTH_DIR)/binner_partition/synth.v
PARTITION_SDC := constraints/binner_partition$(G).func.sdc
PARTITION_THREADS := 4
PARTITION_VIEWS := $(PARTITION_DIR)/views
OPENROAD ?= openroad
PYTHON_EXE ?= python3

PARTITION_ENV := PARTITION_SETTINGS=flow/partition/settings.tcl PARTITION_FLOW=flow/partition \
	FLOW_SCRIPTS=flow/scripts PNR_HOOKS=tools/hooks KIT_TCL=$(KIT_DIR)/kit.tcl \
	THREADS=$(PARTITION_THREADS) NETLIST=$(PARTITION_NETLIST) SDC_FUNC=$(PARTITION_SDC) \
	RESULTS=$(PARTITION_DIR) REPORTS=$(PARTITION_DIR)/reports VIEWS=$(PARTITION_VIEWS) PARTITION_GRADE=$(GRADE)

PARTITION_COMMON := flow/partition/settings.tcl flow/scripts/read_kit.tcl tools/tools.mk $(KIT_STAMP)
PARTITION_CONSTRAINTS := $(sort $(wildcard constraints/binner_partition.*.sdc constraints/derates.sdc \
	constraints/drivers.sdc constraints/memories.sdc) $(PARTITION_SDC))

# $(call partition_stage,script,log,settings)
# The stage's outputs are removed when it fails, so that make runs it again.
partition_stage = mkdir -p $(PARTITION_DIR)/reports $(PARTITION_DIR)/logs $(PARTITION_VIEWS) && start=$$(date +%s) && \
	if $(PARTITION_ENV) $(3) $(PNR_RUN) $(1) > $(PARTITION_DIR)/logs/$(2).log 2>&1; then \
		echo "$(2): $$(( $$(date +%s) - start )) s"; \
	else \
		tail -25 $(PARTITION_DIR)/logs/$(2).log; rm -f $@; \
		echo "$(2): failed after $$(( $$(date +%s) - start )) s, see $(PARTITION_DIR)/logs/$(2).log"; exit 1; \
	fi

.PHONY: floorplan-partition place-partition cts-partition route-partition gds-partition final-partition \
	views-partition check-partition check-partition-rotated picture-partition

floorplan-partition: $(PARTITION_DIR)/1_floorplan.odb
place-partition: $(PARTITION_DIR)/2_place.odb $(PARTITION_DIR)/reports/2_place.png
cts-partition: $(PARTITION_DIR)/3_cts.odb
route-partition: $(PARTITION_DIR)/final.odb
gds-partition: $(PARTITION_DIR)/final.gds
views-partition: $(PARTITION_VIEWS)/binner_partition.lef $(foreach corner,SS TT FF,$(PARTITION_VIEWS)/binner_partition_$(corner).lib)
final-partition: gds-partition views-partition
picture-partition: $(PARTITION_DIR)/reports/2_place.png

# floorplan, scan flops, macros, pins, taps and power grid
PARTITION_FLOORPLAN_INPUTS := $(PARTITION_COMMON) flow/partition/floorplan.tcl flow/partition/macros.tcl \
	flow/partition/pins.tcl flow/partition/pdn.tcl flow/scripts/scan_insert.tcl

$(PARTITION_DIR)/1_floorplan.odb: $(call stamp,partition-floorplan,$(PARTITION_FLOORPLAN_INPUTS),$(PNR_RUN)) \
		$(PARTITION_NETLIST) | $(KIT_DIR)/kit.mk
	@$(call partition_stage,flow/partition/floorplan.tcl,1_floorplan)

# placement, scan chains and design repair
PARTITION_PLACE_INPUTS := $(PARTITION_COMMON) $(PARTITION_CONSTRAINTS) flow/partition/place.tcl \
	flow/scripts/read_constraints.tcl flow/scripts/scan_stitch.tcl flow/scripts/check_supplies.tcl \
	flow/scripts/report_paths.tcl tools/hooks/partition_place.tcl

$(PARTITION_DIR)/2_place.odb: $(call stamp,partition-place,$(PARTITION_PLACE_INPUTS),$(PNR_RUN)) \
		$(PARTITION_DIR)/1_floorplan.odb
	@$(call partition_stage,flow/partition/place.tcl,2_place)
	@cat $(PARTITION_DIR)/reports/2_place_summary.txt

# clock tree, timing and hold repair
PARTITION_CTS_INPUTS := $(PARTITION_COMMON) $(PARTITION_CONSTRAINTS) flow/partition/cts.tcl \
	flow/scripts/read_constraints.tcl flow/scripts/check_supplies.tcl flow/scripts/report_paths.tcl \
	flow/scripts/report_corners.tcl flow/scripts/scan_reorder.tcl flow/scripts/hold_repair.tcl \
	tools/hooks/partition_cts.tcl tools/hooks/partition_hold_plain.tcl tools/hooks/hold_only_missed.tcl

$(PARTITION_DIR)/3_cts.odb: $(call stamp,partition-cts,$(PARTITION_CTS_INPUTS),$(PNR_RUN)) \
		$(PARTITION_DIR)/2_place.odb
	@$(call partition_stage,flow/partition/cts.tcl,3_cts)
	@cat $(PARTITION_DIR)/reports/3_cts_summary.txt

# global route and repair, then detailed route and fill
# The global route is kept as 4_groute.odb, and the routed design is written
# before any extraction, as final.odb, final.def and final.v.
PARTITION_ROUTE_INPUTS := $(PARTITION_COMMON) $(PARTITION_CONSTRAINTS) flow/partition/route.tcl \
	flow/scripts/read_constraints.tcl flow/scripts/check_supplies.tcl flow/scripts/report_paths.tcl \
	flow/scripts/report_corners.tcl flow/scripts/hold_repair.tcl tools/hooks/partition_route.tcl \
	tools/hooks/partition_hold_plain.tcl tools/hooks/hold_only_missed.tcl tools/hooks/partition_routed_repair.tcl

$(PARTITION_DIR)/final.odb: $(call stamp,partition-route,$(PARTITION_ROUTE_INPUTS),$(PNR_RUN)) \
		$(PARTITION_DIR)/3_cts.odb
	@$(call partition_stage,flow/partition/route.tcl,4_route)
	@cat $(PARTITION_DIR)/reports/4_route_summary.txt

$(PARTITION_DIR)/final.def $(PARTITION_DIR)/final.v: $(PARTITION_DIR)/final.odb ;

# GDS: the routed DEF merged with the cells' layouts
# The SRAM models have no layout, so their cells stay empty in the GDS.
PARTITION_GDS_STAMP := $(call stamp,partition-gds,flow/partition/gds.py $(KIT_STAMP),$(PYTHON_EXE))

$(PARTITION_DIR)/final.gds: $(PARTITION_GDS_STAMP) $(PARTITION_DIR)/final.def
	@start=$$(date +%s); \
	if $(PYTHON_EXE) flow/partition/gds.py --kit $(KIT_DIR)/kit.tcl --def $(PARTITION_DIR)/final.def \
		--empty 'fakeram_.*' --empty 'fakeregfile_.*' --out $@ > $(PARTITION_DIR)/logs/5_gds.log 2>&1; then \
		echo "5_gds: $$(( $$(date +%s) - start )) s"; \
	else tail -25 $(PARTITION_DIR)/logs/5_gds.log; rm -f $@; exit 1; fi

# abstract and timing views from the routed design, one session a corner
# The grade's views are timed without the router's aim (release 1.3).
PARTITION_VIEWS_AIM := $(if $(GRADE),VIEWS_AIM=off)
PARTITION_VIEWS_STAMP := $(call stamp,partition-views,$(PARTITION_COMMON) $(PARTITION_CONSTRAINTS) \
	flow/partition/views.tcl flow/scripts/read_constraints.tcl flow/scripts/report_sram_clocks.tcl \
	tools/hooks/partition_views.tcl,$(PNR_RUN) $(PARTITION_VIEWS_AIM))

$(PARTITION_VIEWS)/binner_partition_%.lib: $(PARTITION_VIEWS_STAMP) $(PARTITION_DIR)/final.odb
	@$(call partition_stage,flow/partition/views.tcl,3_views_$*,CORNER=$* $(PARTITION_VIEWS_AIM))

$(PARTITION_VIEWS)/binner_partition.lef: $(PARTITION_VIEWS)/binner_partition_SS.lib ;

# floorplan and scan targets
PARTITION_CHECK_ENV := CHECK_SETTINGS=flow/partition/settings.tcl KIT_TCL=$(KIT_DIR)/kit.tcl \
	CHECK_LIMITS=signoff/binner_partition$(G).limits.toml

check-partition: $(PARTITION_DIR)/2_place.odb
	@$(PARTITION_CHECK_ENV) FLOORPLAN_DEF=$(PARTITION_DIR)/1_floorplan.def PLACED_DEF=$(PARTITION_DIR)/2_place.def \
		$(OPENROAD) -exit -no_splash flow/scripts/check_floorplan.tcl 2>&1 | tee $(PARTITION_DIR)/reports/check_floorplan.txt | grep -E '^(PASS|FAIL|floorplan check)'; \
		exit $${PIPESTATUS[0]}

# The check must fail on the placed partition with record 0 turned from MY
# to R0, which puts its pins against the core's west edge.
check-partition-rotated: $(PARTITION_DIR)/2_place.odb
	python3 tests/cases/rotate_macro.py $(PARTITION_DIR)/2_place.def fakeram_256x128 FN N $(PARTITION_DIR)/rotated.def
	@if $(PARTITION_CHECK_ENV) FLOORPLAN_DEF=$(PARTITION_DIR)/1_floorplan.def PLACED_DEF=$(PARTITION_DIR)/rotated.def \
		$(OPENROAD) -exit -no_splash flow/scripts/check_floorplan.tcl > $(PARTITION_DIR)/reports/check_rotated.txt 2>&1; then \
		echo "floorplan check passed a rotated macro"; exit 1; fi
	@grep -E '^FAIL' $(PARTITION_DIR)/reports/check_rotated.txt
	@grep -q '^FAIL macro_order' $(PARTITION_DIR)/reports/check_rotated.txt && \
		grep -q '^FAIL macro_pins' $(PARTITION_DIR)/reports/check_rotated.txt

$(PARTITION_DIR)/reports/2_place.png: $(PARTITION_DIR)/2_place.odb flow/scripts/picture.tcl
	@KIT_TCL=$(KIT_DIR)/kit.tcl PICTURE_DEF=$(PARTITION_DIR)/2_place.def PICTURE_PNG=$@ PICTURE_WIDTH=500 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/scripts/picture.tcl > $(PARTITION_DIR)/logs/picture.log 2>&1
