# ============================================================================
# ci.mk  Checks of every landing, independent ones side by side
# ============================================================================

include tools/equivalence.mk

CI_DIR     := $(BUILD)/ci
CI_CORES   ?= 4

# Coverage is checked on every landing from RTL freeze on. Mutants take
# about 9 minutes at the partition and 18 at the top on four cores, and the
# top's sign-off step sets the length of the whole run. CI_MUTANTS=0 leaves
# them out of a quick local run.
CI_MUTANTS ?= 1
ci_comma        := ,
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(ci_comma)mutants)

.PHONY: ci ci-steps ci-model ci-signoff-host ci-signoff-top

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Each step is one make run of its targets, on the CI cores. The longest
# steps come first, since make starts them in this order.
CI_STEPS := signoff-top signoff-host synthesis-host synthesis-top model \
            layout equivalence floorplan early-host early-top stopped-host reset-order \
            bench-faults

ci_targets_signoff-top    := ci-signoff-top
ci_targets_signoff-host   := ci-signoff-host
ci_targets_synthesis-host := synth-host
ci_targets_synthesis-top  := synth-top
ci_targets_model          := ci-model
ci_targets_layout         := placed-host
ci_targets_equivalence    := $(EQUIVALENCE_TARGETS)
ci_targets_floorplan      := check-placed-host check-floorplan-cases check-verdict-cases \
                             check-timing-script-cases check-scan-view-cases
ci_targets_early-host     := early-host
ci_targets_early-top      := early-top
ci_targets_stopped-host   := proof-stopped-host eco-bench
ci_targets_reset-order    := proof-reset-order eco-reset-bench eco-reset-stopped-host
ci_targets_bench-faults   := bench-fault-cases

# At most five steps can run at once, so five jobs start each step as soon
# as the steps before it pass. For the first five minutes both sign-off
# steps, the layout's steps and the two early runs overlap, each on the CI
# cores.
CI_JOBS ?= 5

# Order of the steps. Every make run that reaches the placed partition
# checks its stages' stamps, each through one temporary file, so the steps
# that reach it through make run one after another.
ci-step-layout:      ci-step-synthesis-host
ci-step-equivalence: ci-step-layout
ci-step-floorplan:   ci-step-equivalence
ci-step-early-host:  ci-step-layout
ci-step-early-top:   ci-step-synthesis-top
# The stopped-host proof and the bench on the patched RTL follow the model's
# tests, short as they are, so as not to crowd the first minutes
ci-step-stopped-host: ci-step-model
# The reset-order proof and the benches on release 1.2's RTL follow them
ci-step-reset-order: ci-step-stopped-host

.PHONY: $(CI_STEPS:%=ci-step-%)

# Each step writes its log, which is printed whole when the step ends, and
# then its start, length and result into the times table. A step whose
# earlier step failed does not run, and the others run to their end.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/times.txt
	@date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-steps; status=$$?; \
	  wall=$$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )); \
	  printf '%-16s %6s %8s  %s\n' step start seconds result; \
	  sort -n -k2 $(CI_DIR)/times.txt | awk '{ printf "%-16s %6d %8d  %s\n", $$1, $$2, $$3, $$4 }'; \
	  for step in $(CI_STEPS); do \
	    grep -q "^$$step " $(CI_DIR)/times.txt || printf '%-16s %6s %8s  %s\n' $$step - - "not run"; \
	  done; \
	  printf '%-16s %6s %8d\n' wall - $$wall; \
	  echo "wall 0 $$wall" >> $(CI_DIR)/times.txt; \
	  [ $$status -eq 0 ] || echo "ci: failed"; \
	  exit $$status

ci-steps: $(CI_STEPS:%=ci-step-%)

$(CI_STEPS:%=ci-step-%): ci-step-%:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory PNR_THREADS=$(CI_CORES) EARLY_CORES=$(CI_CORES) $(ci_targets_$*) \
	  > $(CI_DIR)/$*.log 2>&1; status=$$?; \
	  echo "$$start $$(date +%s) $$status" > $(CI_DIR)/$*.status
	@read start end status < $(CI_DIR)/$*.status; \
	  result=pass; [ $$status -eq 0 ] || result=FAIL; \
	  echo "$* $$(( start - $$(cat $(CI_DIR)/start) )) $$(( end - start )) $$result" >> $(CI_DIR)/times.txt; \
	  echo "---- $*: $(ci_targets_$*), $$result in $$(( end - start )) s"; \
	  cat $(CI_DIR)/$*.log; \
	  [ $$result = pass ] || { echo "ci: $* failed, log $(CI_DIR)/$*.log"; exit 1; }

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
