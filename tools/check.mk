# The four tools that the flow needs, each checked by name before CI starts

.PHONY: tool-check
tool-check:
	@for tool in $(GATESYN) $(LAYOUT_TOOL) poppy $(EQCHECK); do \
	  command -v $$tool >/dev/null || { echo "tool-check: $$tool is not installed" >&2; exit 1; }; \
	done
