# Own checks beyond sign-off, simulated in poppy, included by the top Makefile

PYTHON ?= python3
LEVEL ?= cre_antenna
STAGE ?= place
CHECKS := $(BUILD)/checks
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Four-state runs from X. Timing checks are off because the cells have no delays. The RTL's assertions
# are dropped: several fire at the first clock edge on unknown operands while the reset is still held,
# and the testbench runs judge them from a known start.
CHECK_SIM ?= timeout 900 poppy sim
CHECK_SIM_OPTIONS := -nospecify --no-assert --timescale 1ns/1ps --threads 1

# Netlist of a level at a stage (synth, floorplan, place, cts, route or final). The top's netlist holds
# the partitions as black boxes, which the partition's netlist of the same stage fills, or its RTL where
# that netlist is missing.
check_netlist = $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth/$(1).v,$(BUILD)/$(1)/$(2).v)
check_files = $(PYTHON) scripts/checks/sim_files.py $(1) --netlist $(call check_netlist,$(1),$(STAGE)) \
  $(if $(filter cre_top,$(1)),--partition $(call check_netlist,cre_antenna,$(STAGE)))

# $(call check_run,NAME,FILE LIST,HARNESS,TOP,PLUSARGS,PASS LINE[,OPTIONS]) passes only when the simulator
# exits 0 and the log holds the pass line
define check_run
	$(CHECK_SIM) $(CHECK_SIM_OPTIONS) $(7) --top $(4) $(3) -f $(2) $(5) > $(CHECKS)/$(1).log 2>&1 || \
	  { tail -n 30 $(CHECKS)/$(1).log; echo "$(1): FAIL, the simulation ended with an error"; exit 1; }
	@grep -E '(PASS|FAIL|FIGURE|unknown|length)' $(CHECKS)/$(1).log | head -n 40
	@grep -q '$(6)' $(CHECKS)/$(1).log || { echo "$(1): FAIL, no '$(6)' in $(CHECKS)/$(1).log"; exit 1; }
endef

.PHONY: check-xreset check-latency check-bist-netlist check-shift check-util

# control outputs known after reset, RTL and the top's netlist at STAGE
check-xreset:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/checks/sim_files.py cre_top > $(CHECKS)/xreset_rtl.f
	$(call check_run,xreset_rtl,$(CHECKS)/xreset_rtl.f,tests/x_after_reset/xreset_tb.sv,xreset_tb,,^XRESET PASS)
	$(call check_files,cre_top) > $(CHECKS)/xreset_$(STAGE).f
	$(call check_run,xreset_$(STAGE),$(CHECKS)/xreset_$(STAGE).f,tests/x_after_reset/xreset_tb.sv,xreset_tb,,^XRESET PASS)

# last pilot row read to refined tap, RTL
check-latency:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/checks/sim_files.py cre_top > $(CHECKS)/latency.f
	$(call check_run,latency,$(CHECKS)/latency.f,tests/latency/latency_tb.sv,latency_tb,,^LATENCY PASS)

# the testbench's bist run on the top's netlist at STAGE
check-bist-netlist:
	@mkdir -p $(CHECKS)
	$(call check_files,cre_top) > $(CHECKS)/bist_$(STAGE).f
	$(call check_run,bist_$(STAGE),$(CHECKS)/bist_$(STAGE).f,tb/cre_tb.sv,cre_tb,+test=bist +period_ns=8.138,^BENCH PASS)
	@! grep -q 'BENCH FAIL' $(CHECKS)/bist_$(STAGE).log
	@grep -q '^FIGURE bist_cycles' $(CHECKS)/bist_$(STAGE).log

# shift, capture and shift-out through every chain of LEVEL at STAGE
check-shift:
	@mkdir -p $(CHECKS)
	$(call check_files,$(LEVEL)) > $(CHECKS)/shift_$(LEVEL).f
	$(PYTHON) scripts/checks/scan_chains.py $(LEVEL) $(if $(filter cre_top,$(LEVEL)),16,4) \
	  $(call check_netlist,$(LEVEL),$(STAGE)) $(if $(filter cre_top,$(LEVEL)),$(call check_netlist,cre_antenna,$(STAGE))) \
	  $(patsubst %,--report %,$(wildcard $(BUILD)/$(LEVEL)/scan_chains.rpt)) > $(CHECKS)/shift_$(LEVEL).args
	$(call check_run,shift_$(LEVEL),$(CHECKS)/shift_$(LEVEL).f,tests/shift/shift_tb.sv,shift_tb,$$(cat $(CHECKS)/shift_$(LEVEL).args),^SHIFT PASS,$(if $(filter cre_top,$(LEVEL)),+define+SHIFT_TOP))

# utilization of LEVEL's layout at STAGE; STRICT=1 fails outside the target
check-util:
	$(PYTHON) scripts/checks/utilization.py $(BUILD)/$(LEVEL)/$(STAGE).def $(if $(STRICT),--strict) --lef \
	  $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach size,512x64 256x64 64x64,$(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
	  $(if $(filter cre_top,$(LEVEL)),$(BUILD)/cre_antenna/abstract/cre_antenna.lef)

# Flat timing of the top with the partitions linked in as modules, every mode at each corner,
# one session each. Ahead of the final extraction the wires come from STAGE's databases.
# FLAT_HANDOFF=1 takes the netlists and SPEF files from the hand-off folder instead.
FLAT_TOOL ?= laypnr -exit
FLAT_JOBS ?= 4
FLAT_MODES ?= func bist shift capture
FLAT_CORNERS ?= slow fast

.PHONY: check-flat
check-flat:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/checks/flat_timing.py --tool "$(FLAT_TOOL)" --script scripts/checks/flat_timing.tcl \
	  --stage $(STAGE) --build $(BUILD) --out $(CHECKS)/flat_$(if $(FLAT_HANDOFF),handoff,$(STAGE)) \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --jobs $(FLAT_JOBS) $(if $(FLAT_HANDOFF),--handoff) $(FLAT_OPTIONS)

# Final-netlist runs of the BIST and shift checks for the hand-off records. Each log is kept under final/
# with its file list, since a run at another stage writes the same names; it runs again when its inputs change.
FINAL_NETLISTS := $(BUILD)/cre_top/final.v $(BUILD)/cre_antenna/final.v

$(CHECKS)/final/bist.log: $(FINAL_NETLISTS) tb/cre_tb.sv $(wildcard tests/cases/bist/*.hex) scripts/checks/sim_files.py
	$(call timed,BIST on the final netlists,$(MAKE) --no-print-directory check-bist-netlist STAGE=final)
	@mkdir -p $(@D)
	cp $(CHECKS)/bist_final.f $(@D)/bist.f
	cp $(CHECKS)/bist_final.log $@

$(CHECKS)/final/shift_%.log: $(FINAL_NETLISTS) tests/shift/shift_tb.sv scripts/checks/scan_chains.py scripts/checks/sim_files.py
	$(call timed,shift on the final netlist of $*,$(MAKE) --no-print-directory check-shift LEVEL=$* STAGE=final)
	@mkdir -p $(@D)
	cp $(CHECKS)/shift_$*.f $(@D)/shift_$*.f
	cp $(CHECKS)/shift_$*.args $(@D)/shift_$*.args
	cp $(CHECKS)/shift_$*.log $@

# Leaf nets of the top's clock trees at each corner, by the router's extraction of the final wires, and
# each against the longest wire that its driver may drive within 80% of sign-off's clock slew limit
CLOCK_LEAF_CORNERS ?= slow typ fast
CLOCK_LEAF_LIB = $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1)_1p*V_*C.lib)))
.PHONY: check-clock-leaves
check-clock-leaves:
	@mkdir -p $(CHECKS)
	$(foreach corner,$(CLOCK_LEAF_CORNERS),env STAGE_DIR=$(abspath $(BUILD)/cre_top) BLOCK_DIR=$(abspath $(BUILD)/cre_antenna) \
	  CORNER=$(corner) LEVEL=cre_top OUT=$(abspath $(CHECKS))/clock_leaves_$(corner).txt \
	  taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit scripts/clock_leaves.tcl > $(CHECKS)/clock_leaves_$(corner).log 2>&1 || \
	  { tail -n 20 $(CHECKS)/clock_leaves_$(corner).log; exit 1; }; grep '^clock_leaves:' $(CHECKS)/clock_leaves_$(corner).log && )true
	$(foreach corner,$(CLOCK_LEAF_CORNERS),$(PYTHON) scripts/clock_leaf_check.py --leaves $(CHECKS)/clock_leaves_$(corner).txt \
	  --liberty $(call CLOCK_LEAF_LIB,$(corner)) --rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl && )true
