# the 900 MHz grade's starting point: the released layouts timed again at
# the grade's clocks with their sign-off parasitics, the endpoints sorted
# into classes (runs/grade-900-start.rst)
# START_BUILD is a build folder that holds the sign-off runs of release 1.1
# (binner_partition and binner-eco1).
START_BUILD ?= $(BUILD)
START_DIR := $(BUILD)/grade_900/start
START_PARTITION := $(START_BUILD)/signoff/binner_partition
START_TOP := $(START_BUILD)/signoff/binner-eco1
START_VIEWS := $(START_BUILD)/partition/views
START_LIMIT_PS := 150

start_corner = $(if $(filter SS,$(1)),slow,fast)
start_sdc = constraints/$(1)$(if $(filter 900,$(2)),_900).func.sdc

# $(call start_env,set,grade,corner)
start_env_partition = TC_TOP=binner_partition TC_NETLISTS="$(START_PARTITION)/layout/final.v" \
	TC_SPEF=$(START_PARTITION)/parasitics/$(3).spef TC_SDC=$(call start_sdc,binner_partition,$(2))
start_env_top = TC_TOP=binner TC_NETLISTS="$(START_TOP)/layout/final.v" TC_SPEF=$(START_TOP)/parasitics/$(3).spef \
	TC_VIEW_LIBS=$(START_VIEWS)/binner_partition_$(3).lib TC_SDC=$(call start_sdc,binner,$(2))
start_env_flat = TC_TOP=binner TC_NETLISTS="$(START_PARTITION)/layout/final.v $(START_TOP)/layout/final.v" \
	TC_SPEF=$(START_TOP)/parasitics/$(3).spef TC_SPEF_PATHS="binner_partition $(START_PARTITION)/parasitics/$(3).spef" \
	TC_SDC=$(call start_sdc,binner,$(2))

# $(call start_rule,set,grade,corner,check)
define start_rule
$(START_DIR)/$(1).$(2).$(3).$(4).tsv: flow/scripts/timing_classes.tcl $(call start_sdc,binner,$(2)) \
		$(call start_sdc,binner_partition,$(2))
	@mkdir -p $$(@D)
	@KIT_TCL=$(START_BUILD)/kit/kit.tcl TC_CORNER=$(call start_corner,$(3)) TC_CHECK=$(4) \
		TC_LIMIT_PS=$(START_LIMIT_PS) TC_OUT=$$@ $(call start_env_$(1),$(1),$(2),$(3)) \
		$(STA) -no_splash -exit flow/scripts/timing_classes.tcl > $$(@:.tsv=.log) 2>&1 || \
		{ tail -3 $$(@:.tsv=.log); echo "FAIL $$@"; rm -f $$@; exit 1; }
endef

START_RUNS := $(foreach set,partition top flat,$(foreach grade,850 900,$(set).$(grade).SS.setup $(set).$(grade).FF.hold))
$(foreach run,$(START_RUNS),$(eval $(call start_rule,$(word 1,$(subst ., ,$(run))),$(word 2,$(subst ., ,$(run))),$(word 3,$(subst ., ,$(run))),$(word 4,$(subst ., ,$(run))))))

.PHONY: grade-start
grade-start: $(foreach run,$(START_RUNS),$(START_DIR)/$(run).tsv)
	@for f in $^; do echo "== $$f"; sed -n 2p $$f; done
