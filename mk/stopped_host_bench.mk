# ============================================================================
# stopped_host_bench.mk  Stopped-host runs on the release 1.2 and 1.0 RTL
# ============================================================================

# The Makefile reads every fragment in mk/, so a second reading through -f
# is skipped
ifndef STOPPED_HOST_RUNS

STOPPED_HOST_RUNS := tests/cases/eco_stopped_host_runs.txt
STOPPED_HOST_DIR  := $(BUILD)/eco_reset/bench_stopped_host

.PHONY: eco-reset-stopped-host eco-stopped-host-top-unpatched

# stopped_host_bench FOLDER, RTL_FILES: the top's bench built in FOLDER on
# RTL_FILES, then each run listed in STOPPED_HOST_RUNS, which must all pass
define stopped_host_bench
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(THREADS) +define+MHFE_ECO_RUNS \
	  --top-module $(BENCH_TOP) -Mdir $(1)/obj \
	  $(2) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
	@grep -v -e '^#' -e '^ *$$' $(STOPPED_HOST_RUNS) > $(1)/runs.txt
	@failed=0; while read -r run; do \
	  log=$(1)/$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  start=$$(date +%s); \
	  timeout 120 $(1)/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_CLOCK) +verilator+quiet > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if $(call run_passed,$$log); then echo "pass  $$run ($$seconds s)"; \
	  else echo "FAIL  $$run ($$log)"; failed=1; fi; \
	done < $(1)/runs.txt; exit $$failed
endef

# ----------------------------------------------------------------------------
# Release 1.2 partition
# ----------------------------------------------------------------------------

eco-reset-stopped-host: eco-rtl $(ECO_KIT_MODELS) $(STOPPED_HOST_RUNS)
	$(call stopped_host_bench,$(STOPPED_HOST_DIR)/patched,$(patsubst rtl/%,$(ECO_RESET_DIR)/rtl/%,$(FILES_mhfe_top)))

# ----------------------------------------------------------------------------
# Frozen RTL
# ----------------------------------------------------------------------------

# The release 1.0 RTL passes these runs too. DR-60 needs the stopped host's
# flush acknowledge at 1, with its request and Gray pointer at 0, from
# power-up, and neither run's two-state start values give that.
eco-stopped-host-top-unpatched: $(ECO_KIT_MODELS) $(STOPPED_HOST_RUNS)
	$(call stopped_host_bench,$(STOPPED_HOST_DIR)/frozen,$(FILES_mhfe_top))

# ----------------------------------------------------------------------------
# Top with release 1.2's partition at gate level
# ----------------------------------------------------------------------------

# The same runs on the routed top's netlist with release 1.2's partition
# netlist, each partition started from random two-state values drawn from
# the run's position in the list, since the partitions' request toggles have
# no reset and stay unknown in four states from an unknown start
STOPPED_HOST_GATES := $(STOPPED_HOST_DIR)/gates

.PHONY: eco-reset-stopped-host-gates
eco-reset-stopped-host-gates: $(GATESIM_MODELS) $(STOPPED_HOST_RUNS)
	@test -f $(BUILD)/pnr/mhfe_top/final.v -a -f $(ECO_RESET_DIR)/pnr/mhfe_host/final.v \
	  || { echo "stopped host at gate level: no routed top or release 1.2 partition netlist"; exit 1; }
	@mkdir -p $(STOPPED_HOST_GATES)
	{ echo +define+MHFE_ECO_RUNS; echo $(BUILD)/pnr/mhfe_top/final.v; echo $(ECO_RESET_DIR)/pnr/mhfe_host/final.v; \
	  cat $(GATESIM_MODELS); echo rtl/mhfe_pkg.sv; printf '%s\n' $(BENCH_FILES); } > $(STOPPED_HOST_GATES)/files.f
	@grep -v -e '^#' -e '^ *$$' $(STOPPED_HOST_RUNS) > $(STOPPED_HOST_GATES)/runs.txt
	@failed=0; seed=0; while read -r run; do \
	  seed=$$((seed + 1)); \
	  log=$(STOPPED_HOST_GATES)/$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  start=$$(date +%s); \
	  timeout 1800 $(call simulate_netlist_random_start,$(BENCH_TOP),$(STOPPED_HOST_GATES)/files.f,$$seed,mhfe_host,$$run +period_ns=$(BENCH_CLOCK)) \
	    > $$log 2>&1 < /dev/null; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && $(call run_passed,$$log); then echo "pass  $$run at gate level ($$seconds s)"; \
	  else echo "FAIL  $$run at gate level ($$log)"; failed=1; fi; \
	done < $(STOPPED_HOST_GATES)/runs.txt; exit $$failed

endif
