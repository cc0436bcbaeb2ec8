.PHONY: tools-check

# every tool installed, with the version it prints
tools-check:
	@status=0; \
	for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		if ! command -v $$tool > /dev/null; then \
			echo "$$tool: not installed"; status=1; continue; \
		fi; \
		code=0; version=$$(timeout 60 $$tool --version 2>&1) || code=$$?; \
		if [ $$code -ne 0 ] || [ -z "$$version" ]; then \
			echo "$$tool: no version (exit $$code)"; status=1; \
		else \
			echo "$$tool: $$(head -1 <<< "$$version")"; \
		fi; \
	done; \
	exit $$status
