# ============================================================================
# four_state_trace.mk  Four-state reset run with partition unknown trace
# ============================================================================

TRACE_DIR   := $(BUILD)/four_state_trace
TRACE_FILE  := tests/cases/four_state_trace.sv

# TRACE_UNTIL of 0 runs the bench to its end. TRACE_ARGS takes the trace's
# start values (+start_request_toggle=1, say), and TRACE_NAME names the log.
TRACE_UNTIL ?= 2000
TRACE_ARGS  ?=
TRACE_NAME  ?= start

.PHONY: four-state-trace four-state-trace-eco

# ----------------------------------------------------------------------------
# Trace runs
# ----------------------------------------------------------------------------

# trace_run LIST, RTL_FILES: the bench's reset_each from unknown registers
# and memories, with the trace bound into every partition. The run stops
# at TRACE_UNTIL ns and its verdict is not checked; the trace lines are.
define trace_run
	@mkdir -p $(TRACE_DIR)
	printf '%s\n' $(2) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS) $(BENCH_FILES) $(TRACE_FILE) > $(TRACE_DIR)/$(1)_$(TRACE_NAME).f
	run=$$(python3 -c 'import json; print([run for run in json.load(open("$(TOP_JSON)"))["bench"]["plusargs"] if "test=reset_each" in run][0])'); \
	  timeout 600 $(call simulate_four_state,$(BENCH_TOP),$(TRACE_DIR)/$(1)_$(TRACE_NAME).f,1,$$run +period_ns=$(BENCH_CLOCK) \
	  +trace_until_ns=$(TRACE_UNTIL) $(TRACE_ARGS)) > $(TRACE_DIR)/$(1)_$(TRACE_NAME).log 2>&1; \
	  grep -E '^trace|^ERROR: tb' $(TRACE_DIR)/$(1)_$(TRACE_NAME).log | grep -v 'Time:' | head -n 200
endef

# Release 1.0 RTL
four-state-trace: $(KIT_MODELS)
	$(call trace_run,rtl,$(FILES_mhfe_top))

# Patched copy of the stopped-host ECO
four-state-trace-eco: eco-rtl $(KIT_MODELS)
	$(call trace_run,eco,$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(FILES_mhfe_top)))
