# ==============================================================================
# ci.mk : the checks of every landing, and the models
# ==============================================================================

SIGNOFF_CONFIG := signoff/dryas_msf.toml
CI_CHECKS      ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early ci-targets ci-occ ci-reset ci-doorbell model

# The run ends with a count line, so a landing that ran nothing shows it
ci:
	@status=0; passed=0; failed=0; \
	for step in ci-function ci-place ci-early ci-targets ci-occ ci-reset ci-doorbell; do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); status=1; echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; exit $$status

# Design, bench, mutants and coverage by the sign-off command; OPEN and PARTIAL pass
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci-function -j 8

# Constraints and taps on the database that ci-place left
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_BUILD)/global_place.odb --out build/signoff/ci-early -j 8

ci-targets:
	TARGETS_ODB=$(CI_BUILD)/global_place.odb openroad -exit -no_init -threads 4 signoff/checks/targets.tcl

# No layout exists in CI, so the clock controller bench runs on the RTL only
ci-occ:
	OCC_NETLIST=0 bash tests/occ/run.sh

# No asynchronously asserted reset may reach a flop that keeps its value
ci-reset:
	RESET_DIR=build/reset bash tests/reset/check.sh

ci-doorbell:
	BUILD_DIR=build/doorbell bash tests/doorbell/run.sh

model:
	$(MAKE) -C model/murphi all
