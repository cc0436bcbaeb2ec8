# release 1.1: the counter clear, added to the routed top of release 1.0
# Since release 1.5 the patched copy (eco-src) holds the sources of every
# level, and the change on the routed top with its sign-off, checks and
# hand-off is outside make signoff and CI. It is built at commit 805d19b
# with make signoff RELEASE=1.1 and make handoff-eco.

ECO_NAME := counter_clear
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
# every patch in order (SOURCE_PATCHES), so that the copy holds release
# 1.5's sources, and in the grade's build (GRADE set) the grade's
ECO_PATCHES := $(SOURCE_PATCHES)
ECO_RTL_PATCHES := $(shell grep -l '^+++ b/rtl/' $(ECO_PATCHES) /dev/null)
ECO_BASE_FILES := $(RTL) $(wildcard tb/*.* tb/models/* model/*.py model/murphi/*.* tests/cases/*)

.PHONY: eco-src

# patched sources
# rtl/ and tb/ stay at their release 1.0 content, so the changes live as
# patches applied to a copy.
eco-src: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(call stamp,eco-src,$(ECO_PATCHES) $(ECO_BASE_FILES) eco/eco.mk)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
		echo "$$patch" >> $@.part; \
	done; mv $@.part $@
	@echo "eco-src: $$(wc -l < $@) patches applied in $(ECO_SRC)"

# synthesis of the patched top, the reference of the change
# It runs in the patched copy, which sees the project's constraints, tools
# and build through links, so the synthesis script is the base build's own.
ECO_SYNTH := $(ECO_DIR)/synth
ECO_LINKS := constraints tools

$(ECO_SYNTH)/synth.v: $(call stamp,eco-synth,$(SYNTH_INPUTS) $(ECO_RTL_PATCHES),$(call SYNTH_RUN,binner,OUT,binner_partition)) \
		| $(ECO_SRC)/applied.txt $(KIT_DIR)/kit.mk
	@mkdir -p $(@D)
	@for link in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO_SRC)/$$link; done
	@ln -sfn $(abspath $(BUILD)) $(ECO_SRC)/build
	cd $(ECO_SRC) && $(call SYNTH_RUN,binner,$(abspath $(@D)),binner_partition)
	@cat $(@D)/cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v

# layout
# The change is made on the routed base top: edit and place, detailed
# route, hold cells for the new registers, then the views. Each step saves
# a database, and a step is redone when its inputs' content changes.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_CHANGE := eco/$(ECO_NAME)/change.json
ECO_ENV := KIT_TCL=$(KIT_DIR)/kit.tcl ECO_BASE=$(TOP_DIR) ECO_PLAN=$(ECO_LAYOUT)/plan.tcl ECO_RESULTS=$(ECO_LAYOUT) \
	THREADS=$(TOP_THREADS) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) TOP_SDC=$(TOP_SDC) HOOKS_DIR=tools/hooks
ECO_COMMON := $(TOP_COMMON) $(TOP_CONSTRAINTS) flow/top/clocks.tcl flow/eco/common.tcl flow/eco/settings.tcl

# $(call eco_stage,script,log[,variables])
eco_stage = mkdir -p $(ECO_LAYOUT)/logs && start=$$(date +%s) && \
	if $(3) $(ECO_ENV) $(PNR_RUN) $(1) > $(ECO_LAYOUT)/logs/$(2).log 2>&1; then \
		echo "eco $(2): $$(( $$(date +%s) - start )) s"; \
	else \
		tail -25 $(ECO_LAYOUT)/logs/$(2).log; rm -f $@; \
		echo "eco $(2): failed after $$(( $$(date +%s) - start )) s, see $(ECO_LAYOUT)/logs/$(2).log"; exit 1; \
	fi

.PHONY: eco-plan eco-layout eco-gds eco-reports final-eco

eco-plan: $(ECO_LAYOUT)/plan.tcl
eco-layout: $(ECO_LAYOUT)/final.odb
eco-gds: $(ECO_LAYOUT)/final.gds
eco-reports: $(ECO_LAYOUT)/reports/final_slow.txt $(ECO_LAYOUT)/reports/final_fast.txt
final-eco: eco-layout eco-gds eco-reports

$(ECO_LAYOUT)/plan.tcl: flow/eco/plan.py $(ECO_CHANGE) $(TOP_DIR)/final.odb $(ECO_SYNTH)/synth.v
	@mkdir -p $(@D)
	python3 flow/eco/plan.py --change $(ECO_CHANGE) --base $(TOP_DIR)/final.v --reference $(ECO_SYNTH)/synth.v \
		--out $@ --report $(@D)/plan.txt

$(ECO_LAYOUT)/1_edit.odb: $(call stamp,eco-edit,$(ECO_COMMON) flow/eco/edit.tcl,$(PNR_RUN)) $(ECO_LAYOUT)/plan.tcl
	@$(call eco_stage,flow/eco/edit.tcl,edit)
	@grep '^eco:' $(ECO_LAYOUT)/logs/edit.log

$(ECO_LAYOUT)/2_route.odb: $(call stamp,eco-route,$(ECO_COMMON) flow/eco/route.tcl,$(PNR_RUN)) $(ECO_LAYOUT)/1_edit.odb
	@$(call eco_stage,flow/eco/route.tcl,route)
	@grep '^eco:' $(ECO_LAYOUT)/logs/route.log

$(ECO_LAYOUT)/3_hold.odb: $(call stamp,eco-hold,$(ECO_COMMON) flow/eco/hold.tcl,$(PNR_RUN)) $(ECO_LAYOUT)/2_route.odb
	@$(call eco_stage,flow/eco/hold.tcl,hold)
	@cat $(ECO_LAYOUT)/reports/hold.txt

$(ECO_LAYOUT)/final.odb: $(call stamp,eco-final,$(ECO_COMMON) flow/eco/final.tcl,$(PNR_RUN)) $(ECO_LAYOUT)/3_hold.odb
	@$(call eco_stage,flow/eco/final.tcl,final)
	@cat $(ECO_LAYOUT)/reports/final_summary.txt

# one corner a session, since the divided clock mixes corners otherwise
$(ECO_LAYOUT)/reports/final_%.txt: flow/eco/report.tcl $(ECO_LAYOUT)/final.odb
	@$(call eco_stage,flow/eco/report.tcl,report_$*,ECO_STAGE=final ECO_CORNER=$*)
	@head -3 $@

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/top/gds.py $(TOP_PARTITION_GDS)
	@start=$$(date +%s); \
	if $(PYTHON_EXE) flow/top/gds.py --def $(ECO_LAYOUT)/final.def --lyt $(call kit_list,KIT_PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(call kit_list,TECH_LEF) $(call kit_list,CELL_LEFS) $(TOP_PARTITION_VIEWS)/binner_partition.lef) \
		$(addprefix --cell-gds ,$(call kit_list,CELL_GDS)) --partition-gds $(TOP_PARTITION_GDS) \
		--allow-empty 'fake*' --out $@.part > $(ECO_LAYOUT)/logs/gds.log 2>&1; then \
		mv $@.part $@; tail -2 $(ECO_LAYOUT)/logs/gds.log; echo "eco gds: $$(( $$(date +%s) - start )) s"; \
	else \
		rm -f $@.part; tail -5 $(ECO_LAYOUT)/logs/gds.log; exit 1; \
	fi

# sign-off and the project's own checks on the changed top
ECO_RUN := $(BUILD)/signoff/binner-eco1
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(filter-out tb/binner_tb%,$(shell cat tb/bench.f)))

.PHONY: signoff-eco checks-eco handoff-eco ci-model-eco ci-function-eco

signoff-eco: eco-src
	$(SIGNOFF) run signoff/binner_eco1.toml --release -j $(SIGNOFF_CORES)

# The four-state reset check reads the patched RTL; the others read the
# netlists that the sign-off runs of the partition and of the change wrote.
checks-eco: eco-src
	@status=0; \
	$(MAKE) --no-print-directory checks CHECKS_STAGE=final TOP_RUN=$(ECO_RUN) CHECKS_DIR=$(ECO_DIR)/checks \
		CHECK_RTL_FILES="$(ECO_RTL_FILES)" || status=1; \
	for step in check-eco-release-bench check-eco-release-bench-bad check-eco-carry; do \
		echo "== $$step"; $(MAKE) --no-print-directory $$step || status=1; \
	done; exit $$status

# release 1.1 views, in a folder of their own
handoff-eco: eco-layout eco-gds
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_DIR)/handoff \
		HANDOFF_SDC_DIR=eco/$(ECO_NAME)/handoff

ci-model-eco: eco-src
	cd $(ECO_SRC) && python3 model/binner_model.py --check && python3 model/gen_cases.py --verify

ci-function-eco: eco-src
	$(SIGNOFF) run signoff/binner_eco1.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/binner-eco1-function

# The release 1.0 testbench, unchanged, on the changed netlists. Every
# release 1.0 run must pass, since CLEAR needs a bit and a strobe that no
# release 1.0 write sets.
ECO_GATE_NETLISTS = $(ECO_RUN)/layout/final.v $(PARTITION_RUN)/layout/final.v
ECO_RELEASE_BENCH = $(CHECK_GATE_MODELS) $(ECO_GATE_NETLISTS) tb/binner_tb_pkg.sv tb/binner_tb_stimulus_pkg.sv tb/binner_tb.sv
ECO_RELEASE_RUNS ?= $(shell python3 -c 'import json; print("\n".join(json.load(open("designs/binner_partition.json"))["bench"]["plusargs"]))' | tr ' ' '@')
ECO_PERIOD = $$(python3 -c 'import json; print(json.load(open("designs/binner_partition.json"))["clocks"][0]["period_ns"])')

# $(call gate_bench,name,files,runs)
# The bench is built once on the netlists, and each run starts from random
# register values. Runs go four at a time, one thread each.
gate_bench = dir=$(ECO_DIR)/checks/$(1); rm -rf $$dir && mkdir -p $$dir && \
	if ! $(call CHECK_GATE_BUILD,binner_tb,$(2),$$dir/obj) > $$dir/build.log 2>&1; then \
		tail -5 $$dir/build.log; echo "FAIL $(1): the bench did not build on the netlists"; exit 1; fi; \
	period=$(ECO_PERIOD); running=0; \
	for run in $(3); do \
		plusargs=$$(echo $$run | tr '@' ' '); name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g' | tr '=,' '_-'); \
		( if $(call CHECK_GATE_RUN,$$dir/obj,$$plusargs +period_ns=$$period,1) < /dev/null > $$dir/$$name.log 2>&1 \
			&& [ "$$(grep '^BENCH' $$dir/$$name.log | tail -1)" = "BENCH PASS" ]; then echo "PASS $(1) $$plusargs"; \
		else echo "FAIL $(1) $$plusargs, see $$dir/$$name.log"; fi > $$dir/$$name.verdict ) & \
		running=$$((running + 1)); if [ $$running -ge 4 ]; then wait -n; running=$$((running - 1)); fi; \
	done; wait; \
	cat $$dir/*.verdict; [ $$(cat $$dir/*.verdict | grep -c '^PASS') -eq $$(echo $(3) | wc -w) ]

.PHONY: check-eco-release-bench check-eco-release-bench-bad check-eco-carry

check-eco-release-bench:
	@$(call gate_bench,release-bench,$(ECO_RELEASE_BENCH),$(ECO_RELEASE_RUNS))

# The check must fail on the changed netlist with bit 0 of TRIANGLE_COUNT
# held at 0.
check-eco-release-bench-bad:
	@mkdir -p $(ECO_DIR)/checks/bad
	@python3 checks/bad/stuck_register.py $(ECO_RUN)/layout/final.v 'u_axi_regs.g_counter[0].count_bytes[0][0]' \
		$(ECO_DIR)/checks/bad/final.v
	@if ( $(call gate_bench,bad-release-bench,$(subst $(ECO_RUN)/layout/final.v,$(ECO_DIR)/checks/bad/final.v,$(ECO_RELEASE_BENCH)),+test=registers@+seed=1) ) \
		> $(ECO_DIR)/checks/bad/release-bench.log 2>&1; then \
		echo "check-eco-release-bench-bad: the release bench passed a stuck counter bit"; exit 1; fi
	@grep '^FAIL bad-release-bench' $(ECO_DIR)/checks/bad/release-bench.log

# A carry out of byte 1 needs 65,536 counted events, too long for the
# sign-off bench list, so this run of the release 1.1 bench stands beside it,
# on the changed netlists.
ECO_BENCH = $(CHECK_GATE_MODELS) $(ECO_GATE_NETLISTS) $(addprefix $(ECO_SRC)/,tb/binner_tb_pkg.sv \
	tb/binner_tb_stimulus_pkg.sv tb/binner_tb.sv)

check-eco-carry: eco-src
	@$(call gate_bench,carry,$(ECO_BENCH),+test=clear_carry_long@+seed=1)

# the change's cells among the base cells, for the run record
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final.odb
	python3 flow/eco/picture.py --def $(ECO_LAYOUT)/final.def $(addprefix --lef ,$(call kit_list,CELL_LEFS)) \
		--prefix eco_clear_ --out runs/eco-counter-clear.png
	@rm -f runs/eco-counter-clear.png.svg
