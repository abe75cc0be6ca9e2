# Place and route: laypnr, pinned to four cores

LAYOUT_TOOL ?= laypnr
# Four cores from 8 on where the machine has them, else the first four
LAYOUT_CPUS ?= $(shell n=$$(nproc); if [ $$n -ge 12 ]; then echo 8-11; else echo 0-$$(( (n < 4 ? n : 4) - 1 )); fi)
export LAYOUT_THREADS ?= 4

# $(call layout,LEVEL,SCRIPT,LOG[,VARIABLES]) runs one script of the layout flow for a level;
# the log goes beside the level's databases and its end is shown on failure.
layout = mkdir -p $(BUILD)/$(1) && \
  env LEVEL=$(1) $(4) taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1 || \
  { tail -n 30 $(BUILD)/$(1)/$(3).log; exit 1; }
