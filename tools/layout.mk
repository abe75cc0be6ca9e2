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
