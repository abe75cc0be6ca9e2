# Build of rohtang-cre. Tool commands come from tools/*.mk.

LEVELS := cre_antenna cre_top
# Stage that the final one starts from: the route, or an engineering change on it
FINISH_FROM_cre_antenna := route
FINISH_FROM_cre_top := eco
BUILD := build
PYTHON ?= python3
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Make includes may add their own CI steps to CI_TARGETS.
CI_TARGETS :=

include $(wildcard tools/*.mk)
include .ci/ci.mk

.PHONY: all ci vectors bench ci-place clean clean-all picture scan-report handoff FORCE
.DELETE_ON_ERROR:

all: place-cre_top

FORCE:

# A stage's .sum file is rewritten only when the content of its inputs changes, so a
# stage runs again only then, whatever the files' times. The build folder's own name is
# left out, so that another spelling of BUILD finds the same sums.
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sed 's|  $(BUILD)/|  BUILD/|' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) tools/layout.mk
SCAN_SCRIPTS := $(sort $(wildcard flow/scan/*.tcl))
BLOCK_LIBS := $(foreach corner,slow fast typ,$(BUILD)/cre_antenna/abstract/cre_antenna_$(corner).lib)
BLOCK_VIEWS := $(BUILD)/cre_antenna/abstract/cre_antenna.lef $(BLOCK_LIBS) $(BUILD)/cre_antenna/scan_chains.rpt
VIEWS_cre_top := $(BLOCK_VIEWS)
GDS_BLOCKS_cre_top := $(BUILD)/cre_antenna/final.gds

define level_rules
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) check-$(1) early-$(1) clock-$(1) groute-$(1) \
  route-$(1) eco-$(1) finish-$(1) gds-$(1) signoff-$(1)

# The netlist's own rule stands in the synthesis make include.
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth/$(1).v $$(VIEWS_$(1)) FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) constraints/$(1).sdc $$(FLOW_LIB) $$(SCAN_SCRIPTS) \
	  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	$$(call layout,$(1),flow/$(1)/floorplan.tcl,floorplan)

$(BUILD)/$(1)/pdn.sum: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.sum
	$$(call layout,$(1),flow/$(1)/pdn.tcl,pdn)

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/pdn.odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$(FLOW_LIB) $$(SCAN_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/place.tcl)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sum
	$$(call layout,$(1),flow/$(1)/place.tcl,place)

$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/place.sum
	$$(call layout,$(1),flow/$(1)/place.tcl,global_place,PLACE_STOP=global)

clock-$(1): $(BUILD)/$(1)/clock.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
groute-$(1): $(BUILD)/$(1)/groute.odb
route-$(1): $(BUILD)/$(1)/route.odb
finish-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/clock.sum: $(BUILD)/$(1)/place.odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) constraints/$(1).sdc $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl)

$(BUILD)/$(1)/clock.odb: $(BUILD)/$(1)/clock.sum
	$$(call layout,$(1),flow/$(1)/clock.tcl,clock)

$(BUILD)/$(1)/groute.sum: $(BUILD)/$(1)/clock.odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) constraints/$(1).sdc $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/groute.tcl)

$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/groute.sum
	$$(call layout,$(1),flow/$(1)/groute.tcl,groute)

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/groute.odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) constraints/$(1).sdc $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/route.tcl)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sum
	$$(call layout,$(1),flow/$(1)/route.tcl,route)

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/route.odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) constraints/$(1).sdc $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/eco.tcl)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sum
	$$(call layout,$(1),flow/$(1)/eco.tcl,eco)

# The final stage starts from the last change on the routed database, where a level has one.
$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/$$(FINISH_FROM_$(1)).odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) constraints/$(1).sdc $$(FLOW_LIB) flow/$(1)/setup.tcl)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sum
	$$(call layout,$(1),flow/lib/finish.tcl,finish,FINISH_FROM=$$(FINISH_FROM_$(1)))

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb ;

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def scripts/def2gds.py $$(GDS_BLOCKS_$(1))
	$$(call timed,$(1) GDS merge,$$(call stream,$(1)))

# Whole sign-off of the level
signoff-$(1):
	signoff run signoff/$(1).toml -D build=$(BUILD) --out $(BUILD)/signoff/$(1)

check-$(1): $(BUILD)/$(1)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(1) $(BUILD)/$(1)/place.def

early-$(1): $(BUILD)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Views of the routed partition for the top, one corner a session
$(BUILD)/cre_antenna/views.sum: $(BUILD)/cre_antenna/final.odb FORCE
	$(call content_sum,$(filter-out FORCE,$^) $(wildcard $(BUILD)/cre_antenna/final_*.spef) $(FLOW_LIB) \
	  flow/cre_antenna/setup.tcl constraints/cre_antenna.sdc)

$(BUILD)/cre_antenna/abstract/cre_antenna.lef: $(BUILD)/cre_antenna/views.sum
	$(foreach corner,slow fast typ,$(call layout,cre_antenna,flow/lib/views.tcl,views_$(corner),VIEW_CORNER=$(corner) VIEW_STAGE=final) && ) true

$(BLOCK_LIBS): $(BUILD)/cre_antenna/abstract/cre_antenna.lef ;
$(BUILD)/cre_antenna/scan_chains.rpt: $(BUILD)/cre_antenna/place.odb ;

# Timing views of the routed top, one corner a session. The script also writes an abstract at the
# slow corner, so it runs on links in a folder of its own: the top's abstract is the final stage's.
TOP_VIEWS := $(BUILD)/cre_top/views
TOP_LIBS := $(foreach corner,slow fast typ,$(TOP_VIEWS)/abstract/cre_top_$(corner).lib)

$(TOP_VIEWS)/views.sum: $(BUILD)/cre_top/final.odb $(BLOCK_LIBS) FORCE
	$(call content_sum,$(filter-out FORCE,$^) $(wildcard $(BUILD)/cre_top/final_*.spef) $(FLOW_LIB) \
	  flow/cre_top/setup.tcl constraints/cre_top.sdc)

$(firstword $(TOP_LIBS)): $(TOP_VIEWS)/views.sum
	$(foreach file,final.odb final_slow.spef final_fast.spef final_typ.spef,ln -sfn ../$(file) $(TOP_VIEWS)/$(file) && ) true
	$(foreach corner,slow fast typ,$(call layout,cre_top,flow/lib/views.tcl,views_$(corner),VIEW_CORNER=$(corner) VIEW_STAGE=final BUILD_DIR=$(abspath $(TOP_VIEWS))) && ) true

$(wordlist 2,3,$(TOP_LIBS)): $(firstword $(TOP_LIBS)) ;

# Scan chains and lockup latches of both levels, from the final netlists
scan-report: $(BUILD)/scan_report.rst

$(BUILD)/scan_report.rst: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v) scripts/scan_report.py
	$(call timed,scan report,$(PYTHON) scripts/scan_report.py --partition $(BUILD)/cre_antenna/final.v \
	  --top $(BUILD)/cre_top/final.v -o $@)

# Hand-off views of both levels, the test records of the final netlists, and an index
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func bist shift capture
HANDOFF_RECORDS := $(addprefix $(HANDOFF)/,scan_report.rst bist_final.rst shift_cre_top.rst shift_cre_antenna.rst)
handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/done) $(HANDOFF_RECORDS) $(HANDOFF)/README

HANDOFF_LIBS_cre_antenna := $(BLOCK_LIBS)
HANDOFF_LIBS_cre_top := $(TOP_LIBS)
HANDOFF_BLOCKS_cre_top := $(BUILD)/cre_antenna/abstract/cre_antenna.lef $(BLOCK_LIBS)

# $(1): the level
define handoff_rules
# Each mode's constraints written from the routed database, then read back alone on the netlist
$(BUILD)/$(1)/constraints/inputs.sum: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.v $$(HANDOFF_BLOCKS_$(1)) FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $(BUILD)/$(1)/final_slow.spef $(BUILD)/$(1)/final_fast.spef $$(FLOW_LIB) \
	  flow/$(1)/setup.tcl constraints/$(1).sdc flow/handoff/write_constraints.tcl flow/handoff/check_constraints.tcl)

$(BUILD)/$(1)/constraints/$(1)_%.sdc: $(BUILD)/$(1)/constraints/inputs.sum
	$$(call layout,$(1),flow/handoff/write_constraints.tcl,constraints_$$*,SIGNOFF_MODE=$$*)
	$$(call layout,$(1),flow/handoff/check_constraints.tcl,constraints_$$*_check,HANDOFF_MODE=$$*)
	@grep 'CONSTRAINTS PASS' $(BUILD)/$(1)/constraints_$$*_check.log

$(HANDOFF)/$(1)/done: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/abstract/$(1).lef \
  $$(HANDOFF_LIBS_$(1)) $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/constraints/$(1)_$(mode).sdc) constraints/$(1).sdc
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$(@D)/$(1).gds
	cp $(BUILD)/$(1)/final.v $$(@D)/$(1).v
	cp $(BUILD)/$(1)/abstract/$(1).lef $$(@D)/$(1).lef
	$$(foreach corner,slow typ fast,cp $(BUILD)/$(1)/final_$$(corner).spef $$(@D)/$(1)_$$(corner).spef && ) true
	$$(foreach lib,$$(HANDOFF_LIBS_$(1)),cp $$(lib) $$(@D)/ && ) true
	cp constraints/$(1).sdc $$(@D)/$(1).sdc
	$$(foreach mode,$(HANDOFF_MODES),cp $(BUILD)/$(1)/constraints/$(1)_$$(mode).sdc $$(@D)/ && ) true
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Records of the final netlists: the scan report as written, and the BIST and shift runs from their logs
$(HANDOFF)/scan_report.rst: $(BUILD)/scan_report.rst
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bist_final.rst: $(CHECKS)/final/bist.log scripts/handoff_records.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_records.py bist $< -o $@

$(foreach level,$(LEVELS),$(HANDOFF)/shift_$(level).rst): $(HANDOFF)/shift_%.rst: $(CHECKS)/final/shift_%.log scripts/handoff_records.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_records.py shift --level $* $< -o $@

# The index, with the checksum of every file beside it
$(HANDOFF)/README: doc/handoff_index.rst $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/done) $(HANDOFF_RECORDS)
	cp doc/handoff_index.rst $@
	cd $(@D) && find . -type f ! -name README ! -name done | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum | \
	  sed 's/^/    /' >> $(abspath $@)

$(BUILD)/cre_top/abstract/cre_top.lef: $(BUILD)/cre_top/final.odb ;

# Tables of the integration notes, written from the routed build into doc/generated/. The clock and power
# tables have their rules in the layout include. The tables are committed, so they are written again on every call.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
INTEGRATION_TABLES := $(addprefix doc/generated/,cre_top_pins.rst cre_top_pin_list.rst cre_antenna_pins.rst \
  clock_insertion.rst power_modes.rst metal_density.rst test_timing.rst)

.PHONY: integration-tables
integration-tables: $(INTEGRATION_TABLES)

# Test-mode timing: the top in shift, capture and func and the partition in shift, at the slow and fast
# corners, each a session, from the constraints that the hand-off writes out per mode
TEST_SESSIONS := $(foreach corner,slow fast,cre_top:shift:$(corner) cre_top:capture:$(corner) cre_top:func:$(corner) \
  cre_antenna:shift:$(corner))
doc/generated/test_timing.rst: $(INTEGRATION_INPUTS) scripts/test_timing.tcl scripts/rst_table.tcl \
  $(foreach level,$(LEVELS),$(foreach mode,shift capture func,$(BUILD)/$(level)/constraints/$(level)_$(mode).sdc)) FORCE
	$(foreach session,$(TEST_SESSIONS),$(call integration_run,$(word 1,$(subst :, ,$(session))),scripts/test_timing.tcl,test_$(subst :,_,$(session)),TEST_DIR=$(abspath $(INTEGRATION_DIR)) TEST_MODE=$(word 2,$(subst :, ,$(session))) TEST_CORNER=$(word 3,$(subst :, ,$(session)))) && ) true
	$(call integration_run,cre_top,scripts/test_timing.tcl,test_table,TEST_STEP=table TEST_DIR=$(abspath $(INTEGRATION_DIR)) TEST_TABLE=$(abspath $@))

doc/generated/cre_top_pins.rst doc/generated/cre_top_pin_list.rst &: $(BUILD)/cre_top/abstract/cre_top.lef \
  $(BUILD)/cre_top/power_sources.toml scripts/pin_table.py FORCE
	$(PYTHON) scripts/pin_table.py $< --macro cre_top --feeds $(BUILD)/cre_top/power_sources.toml \
	  --source build/cre_top/abstract/cre_top.lef -o doc/generated/cre_top_pins.rst --list doc/generated/cre_top_pin_list.rst

doc/generated/cre_antenna_pins.rst: $(BUILD)/cre_antenna/abstract/cre_antenna.lef scripts/pin_table.py FORCE
	$(PYTHON) scripts/pin_table.py $< --macro cre_antenna --source build/cre_antenna/abstract/cre_antenna.lef -o $@

doc/generated/metal_density.rst: $(BUILD)/cre_top/final.gds scripts/metal_density.py FORCE
	$(PYTHON) scripts/metal_density.py $< --top cre_top --layers $(KIT_KLAYOUT)/sg13g2.lyp \
	  --rules $(KIT_KLAYOUT)/drc/rule_decks/sg13g2_tech_default.json --source build/cre_top/final.gds -o $@

# CI: the partition through global placement, then the floorplan and scan checks
ci-place: $(BUILD)/cre_antenna/global_place.odb
	$(PYTHON) scripts/check_floorplan.py cre_antenna $(BUILD)/cre_antenna/global_place.def

picture: doc/images/cre_antenna_final.png doc/images/cre_top_final.png

doc/images/cre_top_final.png: $(BUILD)/cre_top/final.gds scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --gds $< --top cre_top --out $@ --width 2400

doc/images/cre_antenna_final.png: $(BUILD)/cre_antenna/final.gds scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --gds $< --top cre_antenna --out $@ --width 1600

vectors:
	$(PYTHON) model/gen_cases.py

# The bench comes from the simulator's make include: $(call run_bench).
bench:
	$(if $(run_bench),$(call run_bench),@echo "bench: no recipe in tools/*.mk" >&2; exit 1)

clean:
	rm -rf $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,*.odb *.def *.v *.log *.sum *.sum.new *.metrics *.rpt *.toml \
	  *.spef *.sdc *.gds abstract)) $(BUILD)/handoff $(BUILD)/scan_report.rst

clean-all: clean
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth)

# make signoff: both levels from the RTL to GDS and their hand-off views (whose records hold the BIST run and
# the shift through every chain on the final netlists), the whole sign-off run of each, then the project's
# other own checks on the final netlists and layouts. With -j 2 the partition's run goes on beside the
# top's layout; the top's run waits for it, since its levels check reads the partition's report. Each step's
# wall time goes to $(STAGE_TIMES). Its failures are the next work.
STAGE_TIMES := $(BUILD)/stage_times.txt
SIGNOFF_JOBS_cre_antenna ?= 4
SIGNOFF_JOBS_cre_top ?= 8
SIGNOFF_OPTIONS ?=

# $(call timed,NAME,COMMAND)
timed = @mkdir -p $(BUILD); start=$$(date +%s); echo "$(1): started $$(date -u +%H:%M:%S)"; $(2); status=$$?; \
  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(STAGE_TIMES); exit $$status

$(BUILD)/signoff/cre_antenna.done: $(BUILD)/cre_antenna/final.gds $(BLOCK_VIEWS)
	$(call timed,cre_antenna sign-off,signoff run signoff/cre_antenna.toml -D build=$(BUILD) \
	  -j $(SIGNOFF_JOBS_cre_antenna) --out $(BUILD)/signoff/cre_antenna $(SIGNOFF_OPTIONS))
	touch $@

$(BUILD)/signoff/cre_top.done: $(BUILD)/signoff/cre_antenna.done $(BUILD)/cre_top/final.gds
	$(call timed,cre_top sign-off,signoff run signoff/cre_top.toml -D build=$(BUILD) \
	  -j $(SIGNOFF_JOBS_cre_top) --out $(BUILD)/signoff/cre_top $(SIGNOFF_OPTIONS))
	touch $@

$(BUILD)/cre_antenna/final.gds: | $(STAGE_TIMES).start
$(STAGE_TIMES).start:
	@mkdir -p $(BUILD)
	@echo "make signoff: started $$(date -u +%FT%TZ) on $$(nproc) cores" | tee -a $(STAGE_TIMES)
	@touch $@

.PHONY: signoff
signoff: $(BUILD)/signoff/cre_top.done handoff scan-report
	$(call timed,floorplan check cre_top,$(PYTHON) scripts/check_floorplan.py cre_top $(BUILD)/cre_top/place.def)
	$(call timed,own check xreset,$(MAKE) check-xreset STAGE=final)
	$(call timed,own check latency,$(MAKE) check-latency)
	$(call timed,own check utilization,$(MAKE) check-util LEVEL=cre_antenna STAGE=final STRICT=1)
	$(call timed,own check flat timing,$(MAKE) check-flat STAGE=final)
	$(call timed,own check clock leaves,$(MAKE) check-clock-leaves)

# make release: after make signoff, sign-off's release bars at both levels on the same build, each into a
# folder of its own, side by side
.PHONY: release
release: signoff
	$(call timed,release runs,signoff run signoff/cre_antenna.toml -D build=$(BUILD) --release \
	  -j $(SIGNOFF_JOBS_cre_antenna) --out $(BUILD)/signoff/cre_antenna_release > $(BUILD)/signoff/cre_antenna_release.log 2>&1 & \
	  partition=$$!; signoff run signoff/cre_top.toml -D build=$(BUILD) --release -j $(SIGNOFF_JOBS_cre_top) \
	  --out $(BUILD)/signoff/cre_top_release > $(BUILD)/signoff/cre_top_release.log 2>&1; top=$$?; \
	  wait $$partition; partition=$$?; tail -n 1 $(BUILD)/signoff/cre_antenna_release.log $(BUILD)/signoff/cre_top_release.log; \
	  [ $$partition -eq 0 ] && [ $$top -eq 0 ])
