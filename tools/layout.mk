# Place and route: laypnr, pinned to four cores

LAYOUT_TOOL ?= laypnr
# Four cores from 8 on where the machine has them, else the first four
LAYOUT_CPUS ?= $(shell n=$$(nproc); if [ $$n -ge 12 ]; then echo 8-11; else echo 0-$$(( (n < 4 ? n : 4) - 1 )); fi)
export LAYOUT_THREADS ?= 4

# The router's own commands that the layout scripts run where they are given: extraction
# straight into the timer, and repair on the routed wires, which routes again where it
# changes. The second reads the route stage's settings.
export LAYOUT_EXTRACT = extract_parasitics -for_timing
export LAYOUT_ROUTED_REPAIR = repair_routed_timing -setup_margin $$routed_setup_margin -hold_margin $$hold_margin \
  -extract_args [list -ext_model_file $$rules] -design_args [list -slew_margin $$design_margin -cap_margin $$design_margin]

# $(call layout,LEVEL,SCRIPT,LOG[,VARIABLES]) runs one script of the layout flow for a level;
# the log goes beside the level's databases and its end is shown on failure.
layout = mkdir -p $(BUILD)/$(1) && start=$$(date +%s) && \
  { env LEVEL=$(1) BUILD_DIR=$(abspath $(BUILD)/$(1)) BLOCK_BUILD_DIR=$(abspath $(BUILD)/cre_antenna) $(4) taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1 || \
  { tail -n 30 $(BUILD)/$(1)/$(3).log; exit 1; }; } && \
  echo "$(1) $(3): $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt

# $(call stream,LEVEL) merges the routed DEF with the kit's cell and SRAM layouts, and with the
# hardened blocks' own GDS, in KLayout.
KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
stream = klayout -zz -r scripts/def2gds.py -rd tech=$(KIT_PLATFORM)/sg13g2.lyt -rd map=$(KIT_PLATFORM)/sg13g2.map \
  -rd lefs="$(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(GDS_MACROS_$(1)),$(KIT_PLATFORM)/lef/$(macro).lef) $(GDS_BLOCK_LEFS_$(1))" \
  -rd def=$(BUILD)/$(1)/final.def -rd top=$(1) \
  -rd cells="$(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(GDS_MACROS_$(1)),$(KIT_PLATFORM)/gds/$(macro).gds) $(GDS_BLOCKS_$(1))" \
  -rd out=$(BUILD)/$(1)/final.gds > $(BUILD)/$(1)/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/gds.log; exit 1; }
GDS_BLOCK_LEFS_cre_top = $(BUILD)/cre_antenna/abstract/cre_antenna.lef
GDS_MACROS_cre_antenna = RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_MACROS_cre_top = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Clock insertion and power per mode of the routed levels, for the integration notes. Each corner or mode
# of a level is a session of its own, with its log in INTEGRATION_DIR. The tables are committed, so the
# file times of a checkout say nothing about the build, and they are written again on every call.
INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb constraints/$(level).sdc \
  flow/$(level)/setup.tcl) $(BUILD)/cre_antenna/abstract/cre_antenna.lef $(wildcard flow/lib/*.tcl)

# $(call integration_run,LEVEL,SCRIPT,LOG,VARIABLES)
integration_run = mkdir -p $(INTEGRATION_DIR) && \
  env LEVEL=$(1) BUILD_DIR=$(abspath $(BUILD)/$(1)) BLOCK_BUILD_DIR=$(abspath $(BUILD)/cre_antenna) \
  INTEGRATION_LAYOUT="cre_top final.def $$(sha256sum $(BUILD)/cre_top/final.def | cut -c1-12)" $(4) \
  taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit $(2) > $(INTEGRATION_DIR)/$(3).log 2>&1 || \
  { tail -n 30 $(INTEGRATION_DIR)/$(3).log; exit 1; }

doc/generated/clock_insertion.rst: $(INTEGRATION_INPUTS) scripts/clock_insertion.tcl FORCE
	$(foreach level,$(LEVELS),$(foreach corner,slow typ fast,$(call integration_run,$(level),scripts/clock_insertion.tcl,clock_$(level)_$(corner),CLOCK_DIR=$(abspath $(INTEGRATION_DIR)) CLOCK_CORNER=$(corner)) && )) true
	$(call integration_run,cre_top,scripts/clock_insertion.tcl,clock_table,CLOCK_STEP=table CLOCK_DIR=$(abspath $(INTEGRATION_DIR)) CLOCK_TABLE=$(abspath $@))

doc/generated/power_modes.rst: $(INTEGRATION_INPUTS) scripts/power_modes.tcl FORCE
	$(foreach level,$(LEVELS),$(foreach mode,bist shift,$(call integration_run,$(level),scripts/power_modes.tcl,power_$(level)_$(mode),POWER_DIR=$(abspath $(INTEGRATION_DIR)) POWER_MODE=$(mode)) && )) true
	$(call integration_run,cre_top,scripts/power_modes.tcl,power_table,POWER_STEP=table POWER_DIR=$(abspath $(INTEGRATION_DIR)) POWER_TABLE=$(abspath $@))
