# The job is laid out in a folder of its own, named by its real path, with
# its inputs one folder below. The netlist is hashed when the recipe runs,
# since it can come from a stage of the same make run.
EQUIV_NETLIST ?= $(SYNTH_DIR)/binner_partition/synth.v
EQUIV_STAGES ?= $(SYNTH_DIR)/binner_partition/stages
EQUIV_DIR ?= $(SYNTH_DIR)/binner_partition/equiv
EQUIV_RTL ?= $(RTL)
EQUIV_STAMP := $(call stamp,equiv-partition,$(RTL) $(EQUIV_PATCHES) $(wildcard tools/eqcheck/*) tools/tools.mk $(KIT_STAMP),$(EQUIV_NETLIST) $(EQUIV_RTL))

equiv-partition: $(EQUIV_NETLIST) $(EQUIV_STAMP) $(EQUIV_SOURCES)
	@hash=$$(cat $(EQUIV_NETLIST) $(EQUIV_STAMP) | sha256sum | cut -c1-64); \
	if [ -f $(EQUIV_DIR)/passed ] && [ "$$(cat $(EQUIV_DIR)/passed)" = "$$hash" ]; then \
		echo "equivalence of $(EQUIV_NETLIST): unchanged since its last pass"; exit 0; fi; \
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
	$(call EQUIV_REF,binner_partition,$(EQUIV_RTL),$(call kit_list,SLOW_LIBS) $(call kit_list,MACRO_LIBS),$(EQUIV_DIR)/in/ref.v) > $(EQUIV_DIR)/ref.log 2>&1 && \
	$(call EQUIV_PREPARE,binner_partition,$(EQUIV_DIR),$(EQUIV_NETLIST),$(EQUIV_STAGES),$(call kit_list,SLOW_LIBS) $(call kit_list,MACRO_LIBS)) && \
	start=$$(date +%s) && \
	if ( $(call EQUIV_RUN,$$(realpath $(EQUIV_DIR))) ); then \
		echo "equivalence of $(EQUIV_NETLIST): pass in $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $(EQUIV_DIR)/passed; \
	else \
		code=$$?; echo "equivalence of $(EQUIV_NETLIST): exit $$code after $$(( $$(date +%s) - start )) s, see $(EQUIV_DIR)/eqcheck.log"; \
		exit 1; fi
