# ============================================================================
# reset_order_bench.mk  Reset-order runs on the release 1.2 and 1.1 RTL
# ============================================================================

# The Makefile reads every fragment in mk/, so a second reading is skipped
ifndef RESET_ORDER_BENCH_READ
RESET_ORDER_BENCH_READ := 1

RESET_ORDER_RUNS      := tests/cases/eco_reset_runs.txt
RESET_ORDER_BENCH     := $(ECO_RESET_DIR)/bench
RESET_ORDER_UNPATCHED := $(ECO_DIR)/bench_reset_order

# Sets the request registers' power-up values that a run names
POWER_UP_FILE := tests/cases/power_up_request.sv

# The Makefile sets the file lists after reading this fragment
RESET_ORDER_RTL  = $(patsubst rtl/%,$(ECO_RESET_DIR)/rtl/%,$(FILES_mhfe_top))
STOPPED_ONLY_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(FILES_mhfe_top))

.PHONY: eco-reset-bench eco-reset-bench-unpatched eco-reset-four-state eco-reset-workload-four-state \
        four-state-trace-eco-reset

# ----------------------------------------------------------------------------
# Bench builds and runs
# ----------------------------------------------------------------------------

# Each build is redone only when the content of its inputs changes. The
# run files that mhfe_tb.sv includes are not in the design description.
RESET_ORDER_INPUTS = $(BENCH_FILES) $(wildcard tb/*.svh) $(POWER_UP_FILE) $(REGFILE_MODELS) \
                     $(ECO_KIT_MODELS) $(CELL_MODELS)

.PRECIOUS: $(RESET_ORDER_BENCH)/inputs.sha256 $(RESET_ORDER_UNPATCHED)/inputs.sha256

$(RESET_ORDER_BENCH)/inputs.sha256: FORCE $(ECO_RESET_DIR)/mhfe_host.json $(ECO_KIT_MODELS)
	$(call stamp,$(RESET_ORDER_RTL) $(RESET_ORDER_INPUTS),$(BENCH_TOP))

$(RESET_ORDER_UNPATCHED)/inputs.sha256: FORCE $(ECO_DIR)/mhfe_host.json $(ECO_KIT_MODELS)
	$(call stamp,$(STOPPED_ONLY_RTL) $(RESET_ORDER_INPUTS),$(BENCH_TOP))

# reset_order_build FOLDER, RTL_FILES: the top's bench in FOLDER/obj, with
# the ECO runs, and FOLDER/build.done written once it has built. The bench's
# name is set after this fragment is read, so no rule target can hold it.
define reset_order_build
	rm -f $(1)/build.done
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(THREADS) +define+MHFE_ECO_RUNS \
	  --top-module $(BENCH_TOP) -Mdir $(1)/obj \
	  $(2) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS) $(BENCH_FILES) $(POWER_UP_FILE) \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	touch $(1)/build.done
endef

$(RESET_ORDER_BENCH)/build.done: $(RESET_ORDER_BENCH)/inputs.sha256
	$(call reset_order_build,$(RESET_ORDER_BENCH),$(RESET_ORDER_RTL))

$(RESET_ORDER_UNPATCHED)/build.done: $(RESET_ORDER_UNPATCHED)/inputs.sha256
	$(call reset_order_build,$(RESET_ORDER_UNPATCHED),$(STOPPED_ONLY_RTL))

# reset_order_runs FOLDER, EXPECTED: every run of FOLDER/runs.txt, which
# must pass, or with EXPECTED of fail must each fail. A failing run shows
# its first error. The core-reset runs take about a minute each, twice the
# longest run of the design description, so the limit is 240 s.
define reset_order_runs
	@failed=0; while read -r run; do \
	  log=$(1)/$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  start=$$(date +%s); \
	  timeout 240 $(1)/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_CLOCK) +verilator+quiet > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  first=$$(grep -m 1 -E '%Error|BENCH FAIL' $$log); \
	  if $(call run_passed,$$log); then \
	    if [ "$(2)" = fail ]; then echo "PASS  $$run ($$seconds s), expected to fail"; failed=1; \
	    else echo "pass  $$run ($$seconds s)"; fi; \
	  else \
	    if [ "$(2)" = fail ]; then echo "fail  $$run ($$seconds s), as expected: $$first"; \
	    else echo "FAIL  $$run ($$seconds s, $$log): $$first"; failed=1; fi; \
	  fi; \
	done < $(1)/runs.txt; exit $$failed
endef

# On release 1.2 every run of the design description and every reset-order
# run must pass
eco-reset-bench: $(RESET_ORDER_BENCH)/build.done $(RESET_ORDER_RUNS)
	python3 -c 'import json; [print(run) for run in json.load(open("$(TOP_JSON)"))["bench"]["plusargs"]]' \
	  > $(RESET_ORDER_BENCH)/runs.txt
	grep -v -e '^#' -e '^ *$$' $(RESET_ORDER_RUNS) >> $(RESET_ORDER_BENCH)/runs.txt
	$(call reset_order_runs,$(RESET_ORDER_BENCH),pass)

# On release 1.1, whose core reset clears the request toggle, each
# reset-order run must fail
eco-reset-bench-unpatched: $(RESET_ORDER_UNPATCHED)/build.done $(RESET_ORDER_RUNS)
	grep -v -e '^#' -e '^ *$$' $(RESET_ORDER_RUNS) > $(RESET_ORDER_UNPATCHED)/runs.txt
	$(call reset_order_runs,$(RESET_ORDER_UNPATCHED),fail)

# ----------------------------------------------------------------------------
# Four-state runs on the release 1.2 RTL
# ----------------------------------------------------------------------------

RESET_ORDER_FOUR_STATE := $(ECO_RESET_DIR)/four_state

$(RESET_ORDER_FOUR_STATE)/files.f: FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(RESET_ORDER_RTL) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS) $(BENCH_FILES) > $@

# The bench's reset_each from all-unknown registers and memories
eco-reset-four-state: eco-rtl $(ECO_KIT_MODELS) $(RESET_ORDER_FOUR_STATE)/files.f
	run=$$(python3 -c 'import json; print([run for run in json.load(open("$(TOP_JSON)"))["bench"]["plusargs"] if "test=reset_each" in run][0])'); \
	  timeout 600 $(call simulate_four_state,$(BENCH_TOP),$(RESET_ORDER_FOUR_STATE)/files.f,1,$$run +period_ns=$(BENCH_CLOCK)) \
	  > $(RESET_ORDER_FOUR_STATE)/reset_each.log 2>&1; status=$$?; \
	  grep -v '^ *Time' $(RESET_ORDER_FOUR_STATE)/reset_each.log | tail -n 4; \
	  [ $$status -eq 0 ] && $(call run_passed,$(RESET_ORDER_FOUR_STATE)/reset_each.log) \
	  || { echo "FAIL  $$run in four states on the release 1.2 RTL"; exit 1; }; \
	  echo "pass  $$run in four states on the release 1.2 RTL"

# The first run of the design description, whose stimulus must match the
# two-state run's
eco-reset-workload-four-state: $(RESET_ORDER_BENCH)/build.done $(RESET_ORDER_FOUR_STATE)/files.f
	run=$$(python3 -c 'import json; print(json.load(open("$(TOP_JSON)"))["bench"]["plusargs"][0])'); \
	  timeout 120 $(RESET_ORDER_BENCH)/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_CLOCK) +verilator+quiet \
	  > $(RESET_ORDER_FOUR_STATE)/workload_two_state.log 2>&1; \
	  timeout 600 $(call simulate_four_state,$(BENCH_TOP),$(RESET_ORDER_FOUR_STATE)/files.f,1,$$run +period_ns=$(BENCH_CLOCK)) \
	  > $(RESET_ORDER_FOUR_STATE)/workload.log 2>&1; status=$$?; \
	  tail -n 4 $(RESET_ORDER_FOUR_STATE)/workload.log; \
	  [ $$status -eq 0 ] && $(call run_passed,$(RESET_ORDER_FOUR_STATE)/workload.log) \
	  || { echo "FAIL  $$run in four states on the release 1.2 RTL"; exit 1; }; \
	  $(call same_stimulus,$(RESET_ORDER_FOUR_STATE)/workload_two_state.log,$(RESET_ORDER_FOUR_STATE)/workload.log); \
	  echo "pass  $$run in four states on the release 1.2 RTL"

# Unknown trace of reset_each, as four-state-trace-eco runs it
four-state-trace-eco-reset: eco-rtl $(ECO_KIT_MODELS)
	$(call trace_run,eco_reset,$(RESET_ORDER_RTL))

endif
