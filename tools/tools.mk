# Installed tools

TOOLS_NEEDED := gatesyn laypnr poppy eqcheck

.PHONY: tools-check

# Fail when a tool of the flow is not on the path
tools-check:
	@missing=0; \
	for tool in $(TOOLS_NEEDED); do \
	  if command -v $$tool >/dev/null; then echo "tools: $$tool $$($$tool --version 2>&1 | head -1)"; \
	  else echo "tools: missing $$tool"; missing=1; fi; \
	done; \
	exit $$missing
