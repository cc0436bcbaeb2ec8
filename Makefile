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
# The grade's function is release 1.1's sources with the grade's patches
# (grade/*/*.patch, release 1.3's SRAM clock gating), applied after the
# counter clear's in the grade's copy of the sources.
GRADE_PATCHES := $(sort $(wildcard grade/*/*.patch))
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

ifeq ($(GRADE),)
$(SYNTH_DIR)/binner_partition/synth.v: $(call stamp,synth-partition,$(SYNTH_INPUTS),$(call SYNTH_RUN,binner_partition,OUT)) | $(KIT_DIR)/kit.mk
	mkdir -p $(@D)
	$(call SYNTH_RUN,binner_partition,$(@D))
	@cat $(@D)/cells.txt
else
# The grade's partition is synthesized in the grade's copy of the sources
# (make eco-src), which holds its SRAM clock gating (release 1.3), and sees
# the project's constraints, tools and build through links.
$(SYNTH_DIR)/binner_partition/synth.v: $(call stamp,synth-partition,$(SYNTH_INPUTS) $(GRADE_PATCHES),$(call SYNTH_RUN,binner_partition,OUT)) \
		| $(KIT_DIR)/kit.mk $(BUILD)/eco/counter_clear/src/applied.txt
	mkdir -p $(@D)
	@for link in constraints tools; do ln -sfn $(CURDIR)/$$link $(GRADE_SRC)/$$link; done
	@ln -sfn $(abspath $(BUILD)) $(GRADE_SRC)/build
	cd $(GRADE_SRC) && $(call SYNTH_RUN,binner_partition,$(abspath $(@D)))
	@cat $(@D)/cells.txt
endif

$(SYNTH_DIR)/binner/synth.v: $(call stamp,synth-top,$(SYNTH_INPUTS),$(call SYNTH_RUN,binner,OUT,binner_partition)) | $(KIT_DIR)/kit.mk
	mkdir -p $(@D)
	$(call SYNTH_RUN,binner,$(@D),binner_partition)
	@cat $(@D)/cells.txt

# equivalence
include tools/equiv.mk

# layout
# The grade's top is synthesized from the sources of release 1.1 (make
# eco-src), which hold the counter clear.
ifneq ($(GRADE),)
TOP_NETLIST := $(BUILD)/eco/counter_clear/synth/synth.v
endif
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
CI_STEPS := ci-model ci-model-eco ci-function-eco ci-bench-probes ci-place-partition \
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

# The release 1.0 RTL and bench are locked, and every release 1.0 bench run
# is the first part of a release 1.1 run, so CI judges the top's function on
# release 1.1 (ci-function-eco) and keeps this step for a run by hand.
ci-function-top:
	$(SIGNOFF) run signoff/binner.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/binner-function

ci-bench-probes: bench-probes

# The partition's own function run (lock, design and bench of release 1.0's
# partition, whose RTL and bench are locked and unchanged) runs in make
# signoff, outside CI, to keep CI near its 20 minutes.
function-partition:
	$(SIGNOFF) run signoff/binner_partition.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/function/binner_partition

ci-place-partition: place-partition

ci-check-partition: check-partition check-partition-rotated

ci-equiv-partition: place-partition
	$(MAKE) --no-print-directory equiv-partition EQUIV_NETLIST=$(BUILD)/partition/2_place.v EQUIV_DIR=$(BUILD)/partition/equiv

ci-early-partition: place-partition
	$(SIGNOFF) run signoff/binner_partition.toml --early $(BUILD)/partition/2_place.def -j $(CI_CORES) --out $(CI_DIR)/binner_partition-early

ci-early-top: synth-top
	$(SIGNOFF) run signoff/binner.toml --early $(BUILD)/synth/binner/synth.v -j $(CI_CORES) --out $(CI_DIR)/binner-early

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
# Every level is built from its synthesis to GDS, the sign-off command runs
# on the partition and then on the top, and the project's own checks follow.
# The counter clear of release 1.1 is made on the routed top and signed off
# at its release bars. The two tops' sign-off runs need only the partition's
# and go side by side, each on half the cores. The 900 MHz grade, release
# 1.4 since its planned hold repair, is built in its own folder; release 1.1's
# routed top and partition are the start of its frozen face, so they are
# built first. RELEASE=1.4 runs only what release 1.4 needs, with its
# hand-off and the partition's function run that CI leaves out (without
# RELEASE, signoff-partition runs it in full), and RELEASE=1.1 only
# releases 1.0 and 1.1; without RELEASE every
# release is built and signed off. Releases 1.2 and 1.3 are built from their
# own commits, since the grade's hold repair changed in release 1.4.
# Each step runs even when one before it failed, so that one run shows all
# the failures.
SIGNOFF_CORES := 8
RELEASE ?=
ifneq ($(filter-out 1.0 1.1 1.4,$(RELEASE)),)
$(error RELEASE=$(RELEASE): this commit builds releases 1.0, 1.1 and 1.4; release 1.2 is built from commit c307360 and release 1.3 from commit ebe0e9a)
endif
SIGNOFF_STEPS_850 := final-partition signoff-partition final-top final-eco signoff-tops checks-final checks-eco
SIGNOFF_STEPS_900 := final-partition-900 final-top-900 signoff-grade checks-final-900
SIGNOFF_STEPS := $(if $(filter 1.4,$(RELEASE)),final-partition final-top final-eco function-partition $(SIGNOFF_STEPS_900) handoff-900,\
	$(SIGNOFF_STEPS_850) $(if $(filter 1.0 1.1,$(RELEASE)),,$(SIGNOFF_STEPS_900)))

# Targets that end in -900 stay off the phony list, which would hide them
# from the pattern rule of the grade.
.PHONY: signoff $(filter-out %-900,$(SIGNOFF_STEPS)) signoff-top signoff-eco signoff-grade handoff

signoff:
	@passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-partition:
	$(SIGNOFF) run signoff/binner_partition$(G).toml -j $(SIGNOFF_CORES)

signoff-top:
	$(SIGNOFF) run signoff/binner$(G).toml $(if $(G),--release) -j $(SIGNOFF_CORES)

# Both runs start from one recipe, not two makes, so that no two makes share
# the build folder's stamps.
signoff-tops: eco-src
	@mkdir -p $(BUILD)/logs; status=0; half=$$(( ($(SIGNOFF_CORES) + 1) / 2 )); \
	$(SIGNOFF) run signoff/binner.toml -j $$half > $(BUILD)/logs/signoff-top.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/binner_eco1.toml --release -j $$half > $(BUILD)/logs/signoff-eco.log 2>&1 & eco=$$!; \
	wait $$top || status=1; wait $$eco || status=1; \
	tail -n 1 $(BUILD)/logs/signoff-top.log $(BUILD)/logs/signoff-eco.log; exit $$status

# The grade's top counts each partition copy with the power of the grade's
# partition run and checks that run's verdict on the same GDS (levels), so
# the partition's run goes first, each on all the cores.
signoff-grade: eco-src-900
	@mkdir -p $(BUILD)/logs; status=0; \
	$(SIGNOFF) run signoff/binner_partition_900.toml -j $(SIGNOFF_CORES) > $(BUILD)/logs/signoff-partition-900.log 2>&1 || status=1; \
	$(SIGNOFF) run signoff/binner_900.toml --release -j $(SIGNOFF_CORES) > $(BUILD)/logs/signoff-top-900.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/logs/signoff-partition-900.log $(BUILD)/logs/signoff-top-900.log; exit $$status

checks-final:
	$(MAKE) --no-print-directory checks CHECKS_STAGE=final

# the exit criteria's tables, from the build of a whole sign-off run
.PHONY: exit-report

exit-report:
	python3 checks/exit_report.py --build $(BUILD) --out doc/exit-report.rst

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
