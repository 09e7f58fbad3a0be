# ============================================================================
# ci.mk  Checks of every landing, stopping at the first failure
# ============================================================================

include tools/equivalence.mk

CI_DIR     := $(BUILD)/ci
CI_CORES   ?= 4

# Coverage is checked on every landing from RTL freeze on. Mutants add about
# 10 minutes at the partition and 21 at the top on four cores. CI_MUTANTS=0
# leaves them out of a quick local run.
CI_MUTANTS ?= 1
ci_comma        := ,
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(ci_comma)mutants)

.PHONY: ci ci-model ci-signoff-host ci-signoff-top

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# ci_step NAME, TARGETS: one make run, timed, with layout on the CI cores
define ci_step
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory PNR_THREADS=$(CI_CORES) $(2) || { echo "ci: $(1) failed"; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(CI_DIR)/times.txt
endef

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/times.txt
	$(call ci_step,model,ci-model)
	$(call ci_step,signoff-host,ci-signoff-host)
	$(call ci_step,signoff-top,ci-signoff-top)
	$(call ci_step,synthesis,synth-host synth-top)
	$(call ci_step,layout,placed-host)
	$(call ci_step,equivalence,$(EQUIVALENCE_TARGETS))
	$(call ci_step,early,early)
	$(call ci_step,floorplan,check-placed-host check-floorplan-cases check-verdict-cases)
	@awk '{ printf "%-14s %6d s\n", $$1, $$2; total += $$2 } END { printf "%-14s %6d s\n", "total", total }' \
	  $(CI_DIR)/times.txt

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

ci-model:
	python3 -m pytest model/tests -q

# ----------------------------------------------------------------------------
# Sign-off checks of the sources
# ----------------------------------------------------------------------------

# ci_signoff LEVEL: passes only on a PARTIAL verdict with nothing failed or open
define ci_signoff
	@mkdir -p $(CI_DIR)
	@echo "signoff run signoff/$(1).toml --only $(CI_SIGNOFF_ONLY)"
	@signoff run signoff/$(1).toml -j $(CI_CORES) --only $(CI_SIGNOFF_ONLY) --out $(CI_DIR)/signoff_$(1) \
	  > $(CI_DIR)/signoff_$(1).log 2>&1; status=$$?; \
	  cat $(CI_DIR)/signoff_$(1).log; \
	  [ $$status -eq 0 ] || { echo "ci: sign-off of $(1) exited $$status"; exit 1; }; \
	  grep -q '^SIGNOFF PARTIAL ' $(CI_DIR)/signoff_$(1).log || { echo "ci: $(1) verdict is not PARTIAL"; exit 1; }; \
	  ! grep -Eq '^(FAIL|ERROR|OPEN) |^SIGNOFF .*(failed|open): ' $(CI_DIR)/signoff_$(1).log \
	  || { echo "ci: $(1) has failed or open items"; exit 1; }
endef

ci-signoff-host:
	$(call ci_signoff,mhfe_host)

ci-signoff-top:
	$(call ci_signoff,mhfe_top)
