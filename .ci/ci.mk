# Continuous-integration rules, included by the Makefile. `make ci` is the project's test command.

CI_OUT := $(BUILD)/ci
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_ECO1_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-function-cre_antenna ci-function-cre_top ci-early ci-equivalence \
  ci-model-eco1 ci-function-cre_top_eco1

ci: ci-model ci-function ci-place ci-equivalence ci-early ci-model-eco1 ci-function-cre_top_eco1
	@echo "CI: all steps passed"

# The reference model's self-checks, and the committed cases equal a fresh generation
ci-model:
	$(PYTHON) model/test_model.py
	rm -rf $(CI_OUT)/cases
	$(PYTHON) model/gen_cases.py --out $(CI_OUT)/cases
	diff -r -q tests/cases $(CI_OUT)/cases --exclude README.rst --exclude eco1

# ECO 1: the patched model's self-checks, and the ECO's committed cases equal a fresh generation
ci-model-eco1: $(BUILD)/eco1/src/applied
	$(PYTHON) $(BUILD)/eco1/src/model/test_model.py
	rm -rf $(CI_OUT)/cases_eco1
	$(PYTHON) $(BUILD)/eco1/src/model/gen_cases.py --eco1-only --out $(CI_OUT)/cases_eco1
	diff -r -q tests/cases/eco1 $(CI_OUT)/cases_eco1/eco1 --exclude README.rst

# The ECO level's function checks on the patched sources
ci-function-cre_top_eco1: $(BUILD)/eco1/src/applied
	signoff run signoff/cre_top_eco1.toml --only $(CI_ECO1_CHECKS) -j 4 --out $(CI_OUT)/function_cre_top_eco1

# Function checks at both levels: lock, design description, every bench run, coverage (from RTL freeze on), mutants
ci-function: ci-function-cre_antenna ci-function-cre_top

ci-function-cre_antenna ci-function-cre_top:
	signoff run signoff/$(@:ci-function-%=%).toml --only $(CI_SIGNOFF_CHECKS) -j 4 --out $(CI_OUT)/function_$(@:ci-function-%=%)

# Constraints and taps on every level: the partition as CI placed it, the top and the ECO's top as synthesized
ci-early: $(BUILD)/cre_antenna/global_place.odb $(BUILD)/cre_top/synth/cre_top.v $(BUILD)/cre_top_eco1/synth/cre_top.v
	signoff run signoff/cre_antenna.toml --early $(BUILD)/cre_antenna/global_place.def --out $(CI_OUT)/early_cre_antenna
	signoff run signoff/cre_top.toml --early $(BUILD)/cre_top/synth/cre_top.v --out $(CI_OUT)/early_cre_top
	signoff run signoff/cre_top_eco1.toml --early $(BUILD)/cre_top_eco1/synth/cre_top.v --out $(CI_OUT)/early_cre_top_eco1

# Equivalence of the globally placed partition with its RTL
ci-equivalence: equivalence-placed

# Gates on the placed partition: unconstrained endpoints, constraints matching nothing, illegal macros, open supplies
.PHONY: ci-gates
ci: ci-gates
ci-gates: $(BUILD)/cre_antenna/global_place.odb
	$(call layout,cre_antenna,flow/lib/ci_gates.tcl,ci_gates,GATE_STAGE=global_place)
	grep 'GATE PASS' $(BUILD)/cre_antenna/ci_gates.log
