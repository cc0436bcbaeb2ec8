SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/check.mk

BUILD := build

# speed grade
# GRADE=900 builds the 900 MHz grade of release 1.2: the function of release
# 1.1 at clk 1.111 ns, with the constraints, limits and configurations named
# with _900, in a build folder of its own (the targets ending in -900 run
# make GRADE=900 BUILD=build/grade_900). Without GRADE, the 850 MHz releases
# are built.
GRADE ?=
G := $(if $(GRADE),_$(GRADE))
# rtl/ and tb/ keep release 1.0's content. Every later change is a patch
# that make applies to a copy of the sources in $(BUILD)/eco/counter_clear/src:
# the counter clear of release 1.1, the short reset repair of release 1.5
# (eco/short_reset), the bench's count of replay idle cycles at batch
# boundaries (eco/replay_seams), and in the grade's copy the grade's patches
# (grade/*/*.patch, release 1.3's SRAM clock gating). Every level is
# synthesized from that copy.
GRADE_PATCHES := $(sort $(wildcard grade/*/*.patch))
SOURCE_PATCHES := $(foreach change,counter_clear short_reset replay_seams,$(sort $(wildcard eco/$(change)/*.patch))) \
	$(if $(GRADE),$(GRADE_PATCHES))
SOURCE_RTL_PATCHES := $(shell grep -l '^+++ b/rtl/' $(SOURCE_PATCHES) /dev/null)
GRADE_SRC = $(BUILD)/eco/counter_clear/src
SYNTH_GRADE := $(G)
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
RTL := $(wildcard rtl/*.sv)

# stamps
# A stamp holds the hash of a stage's input files and command, and is
# rewritten only when that hash changes. Stages depend on their stamp, so
# they rerun on a change of content and never on a change of date alone.
STAMPS := $(BUILD)/stamps
# Each make writes the new hash to a file of its own (the shell's process
# number) and moves it over the stamp, so that two makes reading one build
# folder never compare a half-written hash.
# $(call stamp,name,files,words)
stamp = $(shell mkdir -p $(STAMPS) && next=$(STAMPS)/$(1).next.$$$$ && \
	{ echo '$(3)'; cat $(sort $(2)) /dev/null; } | sha256sum | cut -c1-64 > $$next && \
	if cmp -s $$next $(STAMPS)/$(1); then rm $$next; else mv $$next $(STAMPS)/$(1); fi)$(STAMPS)/$(1)

# a list of the kit's views, read when a recipe runs
kit_list = $(shell sed -n 's/^$(1) := //p' $(KIT_DIR)/kit.mk)

.PHONY: help kit synth-partition synth-top equiv-partition

help:
	@echo "make kit               ASAP7 views without SLVT, in $(KIT_DIR)"
	@echo "make synth-partition   synthesis of binner_partition"
	@echo "make synth-top         synthesis of binner, partitions as black boxes"
	@echo "make equiv-partition   equivalence of EQUIV_NETLIST with the RTL"
	@echo "                       (default $(EQUIV_NETLIST))"

# technology set-up
KIT_STAMP := $(call stamp,kit,flow/kit/make_kit.tcl,$(FLOW_HOME))

kit: $(KIT_DIR)/kit.mk

$(KIT_DIR)/kit.mk: $(KIT_STAMP)
	tclsh flow/kit/make_kit.tcl $(KIT_DIR)

# synthesis
SYNTH_INPUTS := $(RTL) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_STAMP)

synth-partition: $(SYNTH_DIR)/binner_partition/synth.v
synth-top: $(SYNTH_DIR)/binner/synth.v

# The partition is synthesized in the copy of the sources (make eco-src),
# which sees the project's constraints, tools and build through links.
$(SYNTH_DIR)/binner_partition/synth.v: $(call stamp,synth-partition,$(SYNTH_INPUTS) $(SOURCE_RTL_PATCHES),$(call SYNTH_RUN,binner_partition,OUT)) \
		| $(KIT_DIR)/kit.mk $(BUILD)/eco/counter_clear/src/applied.txt
	mkdir -p $(@D)
	@for link in constraints tools; do ln -sfn $(CURDIR)/$$link $(GRADE_SRC)/$$link; done
	@ln -sfn $(abspath $(BUILD)) $(GRADE_SRC)/build
	cd $(GRADE_SRC) && $(call SYNTH_RUN,binner_partition,$(abspath $(@D)))
	@cat $(@D)/cells.txt

$(SYNTH_DIR)/binner/synth.v: $(call stamp,synth-top,$(SYNTH_INPUTS),$(call SYNTH_RUN,binner,OUT,binner_partition)) | $(KIT_DIR)/kit.mk
	mkdir -p $(@D)
	$(call SYNTH_RUN,binner,$(@D),binner_partition)
	@cat $(@D)/cells.txt

# equivalence
# The partition's netlist is proved against the copy of the sources that
# it was synthesized from.
EQUIV_RTL = $(addprefix $(GRADE_SRC)/,$(RTL))
EQUIV_PATCHES := $(SOURCE_RTL_PATCHES)
EQUIV_SOURCES := $(GRADE_SRC)/applied.txt
include tools/equiv.mk

# layout
# Both tops are synthesized from the sources of release 1.1 (make eco-src),
# which hold the counter clear. Since release 1.5 the 850 MHz top is laid
# out from them as the grade's is, and the change of release 1.1 on the
# routed base top is no longer built.
TOP_NETLIST := $(BUILD)/eco/counter_clear/synth/synth.v
-include flow/partition/partition.mk
-include flow/top/top.mk
include flow/handoff.mk
include checks/checks.mk
include tb/bench.mk
include eco/eco.mk
include flow/grade/start.mk
include flow/grade/hold_start.mk
include flow/grade/grade.mk

# small pictures for the README and the run records, from the routed top and the placed partition
.PHONY: runs-pictures
runs-pictures: $(BUILD)/top/final.png $(BUILD)/partition/reports/2_place.png
	convert $(BUILD)/top/final.png -resize 900x -colors 64 runs/binner.png
	convert $(BUILD)/partition/reports/2_place.png -resize 400x -colors 64 runs/binner_partition_place.png

# the routed top of the 900 MHz grade
.PHONY: runs-picture-grade
runs-picture-grade:
	$(GRADE_MAKE) $(GRADE_BUILD)/top/final.png
	convert $(GRADE_BUILD)/top/final.png -resize 900x -colors 64 runs/binner_900.png

# swap protocol models, outside CI
.PHONY: model counterexamples

model:
	$(MAKE) -C model/murphi model

counterexamples:
	$(MAKE) -C model/murphi counterexamples

# continuous integration
# Each step runs even when an earlier one failed, and the last line counts
# them. The sign-off command reads its limits from signoff/, so nothing here
# needs a checkout beside the project.
SIGNOFF := signoff
CI_DIR := $(BUILD)/ci
CI_CORES := 8
CI_STEPS := ci-model ci-model-eco ci-function-top ci-bench-probes ci-place-partition \
	ci-check-partition ci-equiv-partition ci-early-partition ci-early-top ci-early-grade-partition ci-early-grade-top \
	ci-sram-clock

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	python3 model/binner_model.py --check
	python3 model/gen_cases.py --verify

# the top's function on release 1.1's sources, whose bench runs every
# test of the base bench first
ci-function-top: eco-src
	$(SIGNOFF) run signoff/binner.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/binner-function

# the top's sign-off list on release 1.5's sources, in place of the base
# bench's files that the locked bench rules name
ci-bench-probes: eco-src
	$(MAKE) --no-print-directory bench-probes 'BENCH_FILES=$$(addprefix $$(ECO_SRC)/,$$(shell cat tb/bench.f))'

# The partition's own function run (lock, design and bench) runs in make
# signoff's partition sign-off, outside CI, to keep CI near its 20 minutes.
# Its bench is the base top's, whose tests open the bench of release 1.1's
# sources that CI runs in ci-function-top, with the same partition RTL.
function-partition: eco-src
	$(SIGNOFF) run signoff/binner_partition.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/function/binner_partition

ci-place-partition: place-partition

ci-check-partition: check-partition check-partition-rotated

ci-equiv-partition: place-partition
	$(MAKE) --no-print-directory equiv-partition EQUIV_NETLIST=$(BUILD)/partition/2_place.v EQUIV_DIR=$(BUILD)/partition/equiv

ci-early-partition: place-partition
	$(SIGNOFF) run signoff/binner_partition.toml --early $(BUILD)/partition/2_place.def -j $(CI_CORES) --out $(CI_DIR)/binner_partition-early

ci-early-top: eco-synth
	$(SIGNOFF) run signoff/binner.toml --early $(BUILD)/eco/counter_clear/synth/synth.v -j $(CI_CORES) --out $(CI_DIR)/binner-early

# the 900 MHz grade: its partition placed in the grade's folder, and its top
# from the synthesis of release 1.1's sources at the grade's clocks
ci-early-grade-partition: place-partition-900
	$(SIGNOFF) run signoff/binner_partition_900.toml --early $(BUILD)/grade_900/partition/2_place.def -j $(CI_CORES) \
		--out $(CI_DIR)/binner_partition_900-early

ci-sram-clock: check-sram-clock-900 check-sram-clock-bad-900

ci-early-grade-top: eco-synth-900
	$(SIGNOFF) run signoff/binner_900.toml --early $(BUILD)/grade_900/eco/counter_clear/synth/synth.v -j $(CI_CORES) \
		--out $(CI_DIR)/binner_900-early

# whole build and sign-off, outside CI
# Release 1.5 carries the short reset repair into every configuration: the
# partition and the top at 850 MHz and the 900 MHz grade's partition and
# top, each laid out from RTL, both tops from release 1.1's sources with the
# face of release 1.1. The run goes in phases, and the lanes of a phase go side by
# side, each a list of targets joined by '+' and each with an equal share of
# SIGNOFF_CORES. The 850 MHz lanes build in build/ and the grade's in its own
# folder, so no two lanes share a stage. A top's run needs its partition's
# verdict (levels), and the project's own checks read the netlists and
# parasitics of the sign-off runs. Every lane runs even when one before it
# failed, so that one run shows all the failures.
# Releases 1.0 to 1.4 are built from their own commits.
SIGNOFF_CORES := 8
RELEASE ?=
ifneq ($(filter-out 1.5,$(RELEASE)),)
$(error RELEASE=$(RELEASE): this commit builds release 1.5; release 1.0 is built from commit 4c75537, release 1.1 from eb61b4a, 1.2 from c307360, 1.3 from ebe0e9a and 1.4 from 805d19b)
endif
SIGNOFF_PHASES := layout partitions tops checks handoff
SIGNOFF_LANES_layout := final-partition+final-top final-partition-900+final-top-900
SIGNOFF_LANES_partitions := signoff-partition signoff-partition-900
SIGNOFF_LANES_tops := signoff-top signoff-top-900
SIGNOFF_LANES_checks := checks-final checks-final-900
SIGNOFF_LANES_handoff := handoff handoff-900

.PHONY: signoff signoff-partition signoff-top signoff-grade handoff

signoff:
	@mkdir -p $(BUILD)/logs; \
	for phase in $(SIGNOFF_PHASES); do \
		case $$phase in \
			layout) lanes="$(SIGNOFF_LANES_layout)";; partitions) lanes="$(SIGNOFF_LANES_partitions)";; \
			tops) lanes="$(SIGNOFF_LANES_tops)";; checks) lanes="$(SIGNOFF_LANES_checks)";; \
			handoff) lanes="$(SIGNOFF_LANES_handoff)";; esac; \
		count=$$(echo $$lanes | wc -w); share=$$(( $(SIGNOFF_CORES) / count )); [ $$share -ge 1 ] || share=1; \
		echo "== $$phase: $$lanes ($$share cores a lane) $$(date -u +%H:%M:%S)"; \
		for lane in $$lanes; do \
			( for step in $$(echo $$lane | tr '+' ' '); do \
				start=$$(date +%s); \
				if $(MAKE) --no-print-directory SIGNOFF_CORES=$$share $$step > $(BUILD)/logs/$$step.log 2>&1; \
				then echo "pass $$step $$(( $$(date +%s) - start )) s"; \
				else echo "FAIL $$step $$(( $$(date +%s) - start )) s, see $(BUILD)/logs/$$step.log"; fi; \
			done ) > $(BUILD)/logs/lane-$$lane.txt & \
		done; wait; \
		for lane in $$lanes; do cat $(BUILD)/logs/lane-$$lane.txt; done; \
	done 2>&1 | tee $(BUILD)/logs/signoff-steps.txt; \
	passed=$$(grep -c '^pass ' $(BUILD)/logs/signoff-steps.txt); failed=$$(grep -c '^FAIL ' $(BUILD)/logs/signoff-steps.txt); \
	for log in signoff-partition signoff-partition-900 signoff-top signoff-top-900; do \
		echo "$$log: $$(tail -n 1 $(BUILD)/logs/$$log.log 2>/dev/null)"; done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-partition: eco-src
	$(SIGNOFF) run signoff/binner_partition$(G).toml -j $(SIGNOFF_CORES)

# Both tops are judged at their release bars, with nothing open.
signoff-top: eco-src
	$(SIGNOFF) run signoff/binner$(G).toml --release -j $(SIGNOFF_CORES)

# the grade's partition and then its top, whose power and levels read the
# partition's run
signoff-grade: eco-src-900
	$(MAKE) --no-print-directory signoff-partition-900
	$(MAKE) --no-print-directory signoff-top-900

# The four-state reset check reads release 1.1's sources, as the top's
# netlist does.
checks-final: eco-src
	$(MAKE) --no-print-directory checks CHECKS_STAGE=final 'CHECK_RTL_FILES=$$(ECO_RTL_FILES)'

# the exit criteria's tables, from the build of a whole sign-off run
.PHONY: exit-report

exit-report:
	python3 checks/exit_report.py --build $(BUILD) --top-synth $(BUILD)/eco/counter_clear/synth/synth.v --out doc/exit-report.rst

# the 900 MHz grade's section of the same report, from the grade's build
# folder and sign-off runs; the rest of the report is kept
.PHONY: exit-report-grade
exit-report-grade:
	python3 checks/exit_report.py --build $(BUILD)/grade_900 --partition-run $(BUILD)/signoff/binner_partition_900 \
		--top-run $(BUILD)/signoff/binner_900 --top-synth $(BUILD)/grade_900/eco/counter_clear/synth/synth.v \
		--grade _900 --out doc/exit-report.rst

# hand-off views for chip integration
# The top's abstract, timing models, parasitics and stand-alone constraints
# are checked against the routed top before they are copied. The rules and
# the variables that name another routed top are in flow/handoff.mk.
# The GDS is copied with its dates cleared, so that the same layout always
# gives the same file.
handoff: final-partition final-top handoff-top
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/binner $(HANDOFF_DIR)/binner_partition
	$(PYTHON_EXE) flow/handoff/gds_dates.py $(HANDOFF_SOURCE)/final.gds $(HANDOFF_DIR)/binner/final.gds
	cp $(HANDOFF_SOURCE)/final.v $(HANDOFF_SOURCE)/final.def $(HANDOFF_DIR)/binner/
	cp $(TOP_VIEWS)/binner.lef $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS) $(HANDOFF_SPEFS) $(TOP_VIEWS)/checks.txt \
		$(HANDOFF_SDCS) $(HANDOFF_DIR)/binner/
	cp $(BUILD)/partition/final.gds $(BUILD)/partition/final.v $(BUILD)/partition/final.def $(HANDOFF_DIR)/binner_partition/
	cp $(BUILD)/partition/views/binner_partition.lef $(BUILD)/partition/views/binner_partition_*.lib \
		$(BUILD)/partition/views/binner_partition_*.spef $(HANDOFF_DIR)/binner_partition/
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views in $(HANDOFF_DIR)"
