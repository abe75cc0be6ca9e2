# Synthesis and equivalence rules of both levels, included by the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# RTL files of a level, in the order of its design description
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The top times its partitions by the slow view of the partition's layout, which make builds first, so
# that a clean build synthesizes the top exactly as a rebuild does
ANTENNA_SLOW_LIB ?= build/cre_antenna/abstract/cre_antenna_slow.lib
antenna_lib = $(ANTENNA_SLOW_LIB)

ANTENNA_NETLIST = build/cre_antenna/synth/cre_antenna.v
TOP_NETLIST = build/cre_top/synth/cre_top.v

.PHONY: synth synth-antenna synth-top eqcheck eqcheck-antenna eqcheck-top

synth: synth-antenna synth-top
synth-antenna: $(ANTENNA_NETLIST)
synth-top: $(TOP_NETLIST)

$(ANTENNA_NETLIST): designs/cre_antenna.json constraints/cre_antenna.sdc tools/synth.tcl $(call design_files,cre_antenna)
	mkdir -p $(@D)
	start=$$(date +%s); $(GATESYN) tools/synth.tcl cre_antenna $(@D) - $(call design_files,cre_antenna) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	  echo "cre_antenna synthesis: $$(( $$(date +%s) - start )) s" >> build/stage_times.txt
	grep -E 'FLOW-04[0-6]' $(@D)/synth.log

$(TOP_NETLIST): designs/cre_top.json constraints/cre_top.sdc tools/synth.tcl $(call design_files,cre_top) $(antenna_lib)
	mkdir -p $(@D)
	start=$$(date +%s); $(GATESYN) tools/synth.tcl cre_top $(@D) $(antenna_lib) $(call design_files,cre_top) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	  echo "cre_top synthesis: $$(( $$(date +%s) - start )) s" >> build/stage_times.txt
	grep -E 'FLOW-04[0-6]' $(@D)/synth.log

# Equivalence of a synthesized netlist with its RTL. The checker refuses paths through links and inputs in its
# working folder, so it runs in the real build folder with its inputs copied into in/ below it.
eqcheck: eqcheck-antenna eqcheck-top
eqcheck-antenna: build/cre_antenna/eqcheck/passed
eqcheck-top: build/cre_top/eqcheck/passed

# $(1): the level
define eqcheck_recipe
rm -rf $(@D)
mkdir -p $(@D)/in
cp build/$(1)/synth/$(1).v build/$(1)/synth/reference.v build/$(1)/synth/reference.v.boxes $(@D)/in/
cp -r build/$(1)/synth/stages $(@D)/in/stages
sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@ANTENNA_LIB@|$(realpath $(antenna_lib))|g' tools/eqcheck/$(1).yaml > $(@D)/job.yaml
cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
tail -3 $(@D)/eqcheck.out
touch $@
endef

build/cre_antenna/eqcheck/passed: $(ANTENNA_NETLIST) tools/eqcheck/cre_antenna.yaml
	$(call eqcheck_recipe,cre_antenna)

build/cre_top/eqcheck/passed: $(TOP_NETLIST) $(antenna_lib) tools/eqcheck/cre_top.yaml
	$(call eqcheck_recipe,cre_top)

# Equivalence of the globally placed partition (scan flops, repair buffers) with its RTL. The scan outputs exist in
# the RTL only as ties, so they come off the reference and off a copy of the netlist; scan_en is held at 0.
PLACED_NETLIST = build/cre_antenna/global_place.v

build/cre_antenna/eqcheck_placed/passed: build/cre_antenna/global_place.odb tools/eqcheck/cre_antenna.yaml $(call design_files,cre_antenna)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(GATESYN) ref --top cre_antenna --ignore-assertions --remove-port scan_out \
	  --lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	  -o $(@D)/in/reference.v $(call design_files,cre_antenna) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_port.py scan_out < $(PLACED_NETLIST) > $(@D)/in/cre_antenna.v
	cp -r build/cre_antenna/synth/stages $(@D)/in/stages
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' tools/eqcheck/cre_antenna.yaml > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	tail -3 $(@D)/eqcheck.out
	touch $@

.PHONY: equivalence-placed
equivalence-placed: build/cre_antenna/eqcheck_placed/passed
