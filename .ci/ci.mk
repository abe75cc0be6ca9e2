# Continuous-integration rules, included by the Makefile. `make ci` is the project's test command.

CI_OUT := $(BUILD)/ci
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-function-cre_antenna ci-function-cre_top ci-early ci-equivalence

ci: ci-model ci-function ci-place ci-equivalence ci-early
	@echo "CI: all steps passed"

# The reference model's self-checks, and the committed cases equal a fresh generation
ci-model:
	$(PYTHON) model/test_model.py
	rm -rf $(CI_OUT)/cases
	$(PYTHON) model/gen_cases.py --out $(CI_OUT)/cases
	diff -r -q tests/cases $(CI_OUT)/cases --exclude README.rst

# Function checks at both levels: lock, design description, every bench run, coverage (from RTL freeze on), mutants
ci-function: ci-function-cre_antenna ci-function-cre_top

ci-function-cre_antenna ci-function-cre_top:
	signoff run signoff/$(@:ci-function-%=%).toml --only $(CI_SIGNOFF_CHECKS) -j 4 --out $(CI_OUT)/function_$(@:ci-function-%=%)

# Constraints and taps on every level: the partition as CI placed it, the top as synthesized
ci-early: $(BUILD)/cre_antenna/global_place.odb $(BUILD)/cre_top/synth/cre_top.v
	signoff run signoff/cre_antenna.toml --early $(BUILD)/cre_antenna/global_place.def --out $(CI_OUT)/early_cre_antenna
	signoff run signoff/cre_top.toml --early $(BUILD)/cre_top/synth/cre_top.v --out $(CI_OUT)/early_cre_top

# Equivalence of the globally placed partition with its RTL
ci-equivalence: equivalence-placed

# Gates on the placed partition: unconstrained endpoints, constraints matching nothing, illegal macros, open supplies
.PHONY: ci-gates
ci: ci-gates
ci-gates: $(BUILD)/cre_antenna/global_place.odb
	$(call layout,cre_antenna,flow/lib/ci_gates.tcl,ci_gates,GATE_STAGE=global_place)
	grep 'GATE PASS' $(BUILD)/cre_antenna/ci_gates.log
