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


# ECO 1 (antenna take-out): the patches in eco/eco1/ applied to copies of the RTL, the testbench and the
# reference model of release 1.3, so that rtl/, tb/ and model/ stay as released. The ECO level's design
# description names the copies under build/, so this level is built with BUILD = build (a link will do).
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-sources vectors-eco1
eco1-sources: $(ECO1_SRC)/applied

$(ECO1)/sources.sum: FORCE
	$(call content_sum,$(ECO1_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)))

$(ECO1_SRC)/applied: $(ECO1)/sources.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

$(addprefix $(ECO1_SRC)/,$(wildcard rtl/*.sv tb/*.sv model/*.py)): $(ECO1_SRC)/applied ;

# The ECO's own bench inputs, from the patched model
vectors-eco1: $(ECO1_SRC)/applied
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --eco1-only --out tests/cases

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


# ECO 1 on release 1.3's routed top: the change list between the routed netlist and the patched one, the
# edits with placement and scan, equivalence before routing, the routing of the touched nets, then the
# final stage, GDS and timing views as for the release
ECO1_DIR := $(BUILD)/cre_top_eco1
ECO1_STD_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO1_MACRO_LIBS := $(foreach macro,$(GDS_MACROS_cre_top),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib) \
  $(BUILD)/cre_antenna/abstract/cre_antenna_typ.lib
ECO1_MACRO_LEFS := $(foreach macro,$(GDS_MACROS_cre_top),$(KIT_PLATFORM)/lef/$(macro).lef) $(BUILD)/cre_antenna/abstract/cre_antenna.lef
GDS_BLOCKS_cre_top_eco1 := $(GDS_BLOCKS_cre_top)

.PHONY: eco1-changes eco1-edit eco1-route finish-cre_top_eco1 gds-cre_top_eco1
eco1-changes: $(ECO1_DIR)/eco1_edits.tcl
eco1-edit: $(ECO1_DIR)/eco1_placed.odb
eco1-route: $(ECO1_DIR)/eco1_route.odb
finish-cre_top_eco1: $(ECO1_DIR)/final.odb
gds-cre_top_eco1: $(ECO1_DIR)/final.gds

$(ECO1_DIR)/changes.sum: $(BUILD)/cre_top_eco1/synth/cre_top.v $(BUILD)/cre_top/final.v $(BUILD)/cre_top/final.def \
  $(ECO1_MACRO_LIBS) $(ECO1_MACRO_LEFS) FORCE
	$(call content_sum,$(filter-out FORCE,$^) scripts/eco_change.py)

$(ECO1_DIR)/eco1_edits.tcl: $(ECO1_DIR)/changes.sum
	$(call timed,cre_top_eco1 change list,$(PYTHON) scripts/eco_change.py --old $(BUILD)/cre_top/final.v \
	  --old-def $(BUILD)/cre_top/final.def --new $(BUILD)/cre_top_eco1/synth/cre_top.v --liberty $(ECO1_STD_LIB) \
	  $(addprefix --liberty ,$(ECO1_MACRO_LIBS)) $(addprefix --lef ,$(ECO1_MACRO_LEFS)) --hold scan_en=0 --hold scan_mode=0 --prefix eco1_ \
	  --report $(ECO1_DIR)/change_list.rst --tcl $@ --netlist $(ECO1_DIR)/eco1_edited.v > $(ECO1_DIR)/changes.log 2>&1 || \
	  { tail -n 20 $(ECO1_DIR)/changes.log; exit 1; })

# The frozen table's exceptions follow from the change list: the start cells removed and the new registers.
# The file is committed, and make signoff fails where it no longer matches the change list.
.PHONY: eco1-except check-eco1-except
eco1-except: $(ECO1_DIR)/eco1_edits.tcl scripts/eco_frozen_except.py
	$(PYTHON) scripts/eco_frozen_except.py $< -o signoff/cre_top_eco1.except.toml

check-eco1-except: $(ECO1_DIR)/eco1_edits.tcl scripts/eco_frozen_except.py
	$(PYTHON) scripts/eco_frozen_except.py $< -o $(ECO1_DIR)/except.toml
	cmp $(ECO1_DIR)/except.toml signoff/cre_top_eco1.except.toml

$(ECO1_DIR)/eco1_placed.sum: $(ECO1_DIR)/eco1_edits.tcl $(BUILD)/cre_top/final.odb $(BLOCK_VIEWS) FORCE
	$(call content_sum,$(filter-out FORCE,$^) constraints/cre_top.sdc $(FLOW_LIB) $(SCAN_SCRIPTS) flow/cre_top/setup.tcl \
	  flow/cre_top_eco1/setup.tcl flow/cre_top_eco1/edit.tcl)

$(ECO1_DIR)/eco1_placed.odb: $(ECO1_DIR)/eco1_placed.sum
	$(call layout,cre_top_eco1,flow/cre_top_eco1/edit.tcl,eco1_edit)

$(ECO1_DIR)/eco1_placed.v: $(ECO1_DIR)/eco1_placed.odb ;

# Routing starts only once the edited netlist is proved equal to the patched RTL.
$(ECO1_DIR)/eco1_route.sum: $(ECO1_DIR)/eco1_placed.odb $(ECO1_DIR)/eqcheck_placed/passed FORCE
	$(call content_sum,$(ECO1_DIR)/eco1_placed.odb $(ECO1_DIR)/eco1_nets.txt constraints/cre_top.sdc $(FLOW_LIB) \
	  flow/cre_top/setup.tcl flow/cre_top_eco1/setup.tcl flow/cre_top_eco1/route.tcl)

$(ECO1_DIR)/eco1_route.odb: $(ECO1_DIR)/eco1_route.sum
	$(call layout,cre_top_eco1,flow/cre_top_eco1/route.tcl,eco1_route)

$(ECO1_DIR)/final.sum: $(ECO1_DIR)/eco1_route.odb FORCE
	$(call content_sum,$(filter-out FORCE,$^) constraints/cre_top.sdc $(FLOW_LIB) flow/cre_top/setup.tcl \
	  flow/cre_top_eco1/setup.tcl)

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.sum
	$(call layout,cre_top_eco1,flow/lib/finish.tcl,finish,FINISH_FROM=eco1_route)

$(ECO1_DIR)/final.def $(ECO1_DIR)/final.v: $(ECO1_DIR)/final.odb ;

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def scripts/def2gds.py $(GDS_BLOCKS_cre_top_eco1)
	$(call timed,cre_top_eco1 GDS merge,$(call stream,cre_top_eco1))

# Views of the routed partition for the top, one corner a session
$(BUILD)/cre_antenna/views.sum: $(BUILD)/cre_antenna/final.odb FORCE
	$(call content_sum,$(filter-out FORCE,$^) $(wildcard $(BUILD)/cre_antenna/final_*.spef) $(FLOW_LIB) \
	  flow/cre_antenna/setup.tcl constraints/cre_antenna.sdc)

$(BUILD)/cre_antenna/abstract/cre_antenna.lef: $(BUILD)/cre_antenna/views.sum
	$(foreach corner,slow fast typ,$(call layout,cre_antenna,flow/lib/views.tcl,views_$(corner),VIEW_CORNER=$(corner) VIEW_STAGE=final) && ) true

$(BLOCK_LIBS): $(BUILD)/cre_antenna/abstract/cre_antenna.lef ;
$(BUILD)/cre_antenna/scan_chains.rpt: $(BUILD)/cre_antenna/place.odb ;

# Timing views of a routed top (release 1.3's or the ECO's), one corner a session. The script also writes an
# abstract at the slow corner, so it runs on links in a folder of its own: the top's abstract is the final
# stage's. $(1): the top's build folder
define top_views_rules
TOP_VIEWS_$(1) := $(BUILD)/$(1)/views
TOP_LIBS_$(1) := $$(foreach corner,slow fast typ,$(BUILD)/$(1)/views/abstract/cre_top_$$(corner).lib)

$(BUILD)/$(1)/views/views.sum: $(BUILD)/$(1)/final.odb $(BLOCK_LIBS) FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$(wildcard $(BUILD)/$(1)/final_*.spef) $$(FLOW_LIB) \
	  flow/cre_top/setup.tcl flow/$(1)/setup.tcl constraints/cre_top.sdc)

$(BUILD)/$(1)/views/abstract/cre_top_slow.lib: $(BUILD)/$(1)/views/views.sum
	$$(foreach file,final.odb final_slow.spef final_fast.spef final_typ.spef,ln -sfn ../$$(file) $(BUILD)/$(1)/views/$$(file) && ) true
	$$(foreach corner,slow fast typ,$$(call layout,$(1),flow/lib/views.tcl,views_$$(corner),VIEW_CORNER=$$(corner) VIEW_STAGE=final BUILD_DIR=$$(abspath $(BUILD)/$(1)/views)) && ) true

$(BUILD)/$(1)/views/abstract/cre_top_fast.lib $(BUILD)/$(1)/views/abstract/cre_top_typ.lib: $(BUILD)/$(1)/views/abstract/cre_top_slow.lib ;

$(BUILD)/$(1)/abstract/cre_top.lef: $(BUILD)/$(1)/final.odb ;
endef

$(foreach dir,cre_top cre_top_eco1,$(eval $(call top_views_rules,$(dir))))
TOP_VIEWS := $(TOP_VIEWS_cre_top)
TOP_LIBS := $(TOP_LIBS_cre_top)

# Scan chains and lockup latches of both levels, from the final netlists
scan-report: $(BUILD)/scan_report.rst

$(BUILD)/scan_report.rst: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v) scripts/scan_report.py
	$(call timed,scan report,$(PYTHON) scripts/scan_report.py --partition $(BUILD)/cre_antenna/final.v \
	  --top $(BUILD)/cre_top/final.v -o $@)

# Hand-off views of both levels, the test records of the final netlists, and an index. From release 1.4 the
# top handed off is the ECO's, with release 1.3's partition; HANDOFF_TOP_DIR=cre_top makes release 1.3's.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func bist shift capture
HANDOFF_TOP_DIR ?= cre_top_eco1
HANDOFF_DIR_cre_antenna := cre_antenna
HANDOFF_DIR_cre_top := $(HANDOFF_TOP_DIR)
HANDOFF_RECORDS := $(addprefix $(HANDOFF)/,scan_report.rst bist_final.rst shift_cre_top.rst shift_cre_antenna.rst)
handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/done) $(HANDOFF_RECORDS) $(HANDOFF)/README

HANDOFF_LIBS_cre_antenna := $(BLOCK_LIBS)
HANDOFF_LIBS_cre_top := $(TOP_LIBS_$(HANDOFF_TOP_DIR))
HANDOFF_BLOCKS := $(BUILD)/cre_antenna/abstract/cre_antenna.lef $(BLOCK_LIBS)

# Each mode's constraints written from a routed database, then read back alone on its netlist.
# $(1): the design, $(2): its build folder
define constraints_rules
$(BUILD)/$(2)/constraints/inputs.sum: $(BUILD)/$(2)/final.odb $(BUILD)/$(2)/final.v $$(if $$(filter cre_top,$(1)),$$(HANDOFF_BLOCKS)) FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $(BUILD)/$(2)/final_slow.spef $(BUILD)/$(2)/final_fast.spef $$(FLOW_LIB) \
	  flow/$(1)/setup.tcl flow/$(2)/setup.tcl constraints/$(1).sdc flow/handoff/write_constraints.tcl flow/handoff/check_constraints.tcl)

$(BUILD)/$(2)/constraints/$(1)_%.sdc: $(BUILD)/$(2)/constraints/inputs.sum
	$$(call layout,$(2),flow/handoff/write_constraints.tcl,constraints_$$*,SIGNOFF_MODE=$$*)
	$$(call layout,$(2),flow/handoff/check_constraints.tcl,constraints_$$*_check,HANDOFF_MODE=$$*)
	@grep 'CONSTRAINTS PASS' $(BUILD)/$(2)/constraints_$$*_check.log
endef

$(eval $(call constraints_rules,cre_antenna,cre_antenna))
$(eval $(call constraints_rules,cre_top,cre_top))
$(eval $(call constraints_rules,cre_top,cre_top_eco1))

# $(1): the level
define handoff_rules
$(HANDOFF)/$(1)/done: $(BUILD)/$(HANDOFF_DIR_$(1))/final.gds $(BUILD)/$(HANDOFF_DIR_$(1))/final.v \
  $(BUILD)/$(HANDOFF_DIR_$(1))/abstract/$(1).lef $$(HANDOFF_LIBS_$(1)) \
  $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(HANDOFF_DIR_$(1))/constraints/$(1)_$(mode).sdc) constraints/$(1).sdc
	rm -rf $$(@D)
	mkdir -p $$(@D)
	echo "$(1) from $(HANDOFF_DIR_$(1))" > $$(@D)/source
	cp $(BUILD)/$(HANDOFF_DIR_$(1))/final.gds $$(@D)/$(1).gds
	cp $(BUILD)/$(HANDOFF_DIR_$(1))/final.v $$(@D)/$(1).v
	cp $(BUILD)/$(HANDOFF_DIR_$(1))/abstract/$(1).lef $$(@D)/$(1).lef
	$$(foreach corner,slow typ fast,cp $(BUILD)/$(HANDOFF_DIR_$(1))/final_$$(corner).spef $$(@D)/$(1)_$$(corner).spef && ) true
	$$(foreach lib,$$(HANDOFF_LIBS_$(1)),cp $$(lib) $$(@D)/ && ) true
	cp constraints/$(1).sdc $$(@D)/$(1).sdc
	$$(foreach mode,$(HANDOFF_MODES),cp $(BUILD)/$(HANDOFF_DIR_$(1))/constraints/$(1)_$$(mode).sdc $$(@D)/ && ) true
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Records of the final netlists: the scan report as written, and the BIST and shift runs from their logs.
# The partition's shift run is release 1.3's; the top's records come from the top handed off.
HANDOFF_TOP_CHECKS := $(if $(filter cre_top_eco1,$(HANDOFF_TOP_DIR)),$(ECO1_CHECKS),$(CHECKS))
HANDOFF_SCAN_REPORT := $(if $(filter cre_top_eco1,$(HANDOFF_TOP_DIR)),$(BUILD)/cre_top_eco1/scan_report.rst,$(BUILD)/scan_report.rst)

$(HANDOFF)/scan_report.rst: $(HANDOFF_SCAN_REPORT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bist_final.rst: $(HANDOFF_TOP_CHECKS)/final/bist.log scripts/handoff_records.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_records.py bist $< -o $@

$(HANDOFF)/shift_cre_top.rst: $(HANDOFF_TOP_CHECKS)/final/shift_cre_top.log scripts/handoff_records.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_records.py shift --level cre_top $< -o $@

$(HANDOFF)/shift_cre_antenna.rst: $(CHECKS)/final/shift_cre_antenna.log scripts/handoff_records.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_records.py shift --level cre_antenna $< -o $@

# The index, with the checksum of every file beside it
$(HANDOFF)/README: doc/handoff_index.rst $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/done) $(HANDOFF_RECORDS)
	cp doc/handoff_index.rst $@
	cd $(@D) && find . -type f ! -name README ! -name done | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum | \
	  sed 's/^/    /' >> $(abspath $@)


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

# make signoff: both levels of release 1.3 from the RTL to GDS, then ECO 1 on release 1.3's routed top, the
# hand-off views (the ECO's top with release 1.3's partition, whose records hold the BIST run and the shift
# through every chain on the final netlists), the whole sign-off run of the partition, the top and the ECO's
# top, then the project's other own checks on both tops. With -j 3 the partition's run goes on beside the
# tops' layouts; the tops' runs wait for it, since their levels check reads the partition's report. Each
# step's wall time goes to $(STAGE_TIMES). Its failures are the next work.
STAGE_TIMES := $(BUILD)/stage_times.txt
SIGNOFF_JOBS_cre_antenna ?= 4
SIGNOFF_JOBS_cre_top ?= 6
SIGNOFF_JOBS_cre_top_eco1 ?= 6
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

# The ECO's top is signed off beside release 1.3's top; both read the partition's report.
$(BUILD)/signoff/cre_top_eco1.done: $(BUILD)/signoff/cre_antenna.done $(BUILD)/cre_top_eco1/final.gds $(BUILD)/eco1/src/applied
	$(call timed,cre_top_eco1 sign-off,signoff run signoff/cre_top_eco1.toml -D build=$(BUILD) \
	  -j $(SIGNOFF_JOBS_cre_top_eco1) --out $(BUILD)/signoff/cre_top_eco1 $(SIGNOFF_OPTIONS))
	touch $@

$(BUILD)/cre_antenna/final.gds: | $(STAGE_TIMES).start
$(STAGE_TIMES).start:
	@mkdir -p $(BUILD)
	@echo "make signoff: started $$(date -u +%FT%TZ) on $$(nproc) cores" | tee -a $(STAGE_TIMES)
	@touch $@

.PHONY: signoff
signoff: $(BUILD)/signoff/cre_top.done $(BUILD)/signoff/cre_top_eco1.done handoff scan-report
	$(call timed,floorplan check cre_top,$(PYTHON) scripts/check_floorplan.py cre_top $(BUILD)/cre_top/place.def)
	$(call timed,own check xreset,$(MAKE) check-xreset STAGE=final)
	$(call timed,own check latency,$(MAKE) check-latency)
	$(call timed,own check utilization,$(MAKE) check-util LEVEL=cre_antenna STAGE=final STRICT=1)
	$(call timed,own check flat timing,$(MAKE) check-flat STAGE=final)
	$(call timed,own check clock leaves,$(MAKE) check-clock-leaves)
	$(MAKE) --no-print-directory check-eco1

# make release: after make signoff, sign-off's release bars at the three levels on the same build, each into
# a folder of its own, side by side
.PHONY: release
release: signoff
	$(call timed,release runs,signoff run signoff/cre_antenna.toml -D build=$(BUILD) --release \
	  -j $(SIGNOFF_JOBS_cre_antenna) --out $(BUILD)/signoff/cre_antenna_release > $(BUILD)/signoff/cre_antenna_release.log 2>&1 & \
	  partition=$$!; signoff run signoff/cre_top_eco1.toml -D build=$(BUILD) --release -j $(SIGNOFF_JOBS_cre_top_eco1) \
	  --out $(BUILD)/signoff/cre_top_eco1_release > $(BUILD)/signoff/cre_top_eco1_release.log 2>&1 & \
	  eco=$$!; signoff run signoff/cre_top.toml -D build=$(BUILD) --release -j $(SIGNOFF_JOBS_cre_top) \
	  --out $(BUILD)/signoff/cre_top_release > $(BUILD)/signoff/cre_top_release.log 2>&1; top=$$?; \
	  wait $$partition; partition=$$?; wait $$eco; eco=$$?; \
	  tail -n 1 $(BUILD)/signoff/cre_antenna_release.log $(BUILD)/signoff/cre_top_release.log $(BUILD)/signoff/cre_top_eco1_release.log; \
	  [ $$partition -eq 0 ] && [ $$top -eq 0 ] && [ $$eco -eq 0 ])
