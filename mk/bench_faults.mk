# ============================================================================
# bench_faults.mk  The top's bench on RTL with one listed fault each
# ============================================================================

# The Makefile reads every fragment in mk/, so a second reading through -f
# is skipped
ifndef BENCH_FAULTS_MK
BENCH_FAULTS_MK := 1

BENCH_FAULTS    ?= tests/cases/bench_faults.txt
BENCH_FAULT_DIR ?= $(BUILD)/infra/bench_faults

.PHONY: bench-fault-cases

# Each listed fault is applied to a copy of the top's RTL, which must then
# differ from the committed RTL, and the bench is built on the copy. The
# listed run must end without BENCH PASS and print the listed check's text;
# a patch that does not apply, a run that passes or one that fails on
# another check fails the target.
# The kit's models are named in the Makefile after this fragment is read, so
# they are made from the recipe.
bench-fault-cases: $(BENCH_FAULTS)
	@test -n "$(BENCH_TOP)" && test -n "$(FILES_mhfe_top)" && test -n "$(KIT_MODELS)"
	@$(MAKE) --no-print-directory $(KIT_MODELS)
	@grep -q -v -e '^#' -e '^ *$$' $(BENCH_FAULTS) || { echo "no faults in $(BENCH_FAULTS)"; exit 1; }
	@grep -v -e '^#' -e '^ *$$' $(BENCH_FAULTS) | { failed=0; while IFS='|' read -r patch run text; do \
	  patch=$$(echo $$patch); run=$$(echo $$run); text=$$(echo $$text); \
	  if [ -z "$$patch" ] || [ -z "$$run" ] || [ -z "$$text" ]; then \
	    echo "FAIL  unparsed line '$$patch|$$run|$$text' in $(BENCH_FAULTS)"; failed=1; continue; fi; \
	  dir=$(BENCH_FAULT_DIR)/$${patch%.patch}; rm -rf $$dir; mkdir -p $$dir/src; \
	  cp --parents $(FILES_mhfe_top) $$dir/src/ || { failed=1; continue; }; \
	  if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$dir/src < tests/cases/$$patch; then \
	    echo "FAIL  $$patch does not apply"; failed=1; continue; fi; \
	  if diff -r -q rtl $$dir/src/rtl > /dev/null; then \
	    echo "FAIL  $$patch leaves the RTL unchanged"; failed=1; continue; fi; \
	  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(THREADS) \
	    --top-module $(BENCH_TOP) -Mdir $$dir/obj \
	    $(addprefix $$dir/src/,$(FILES_mhfe_top)) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS) $(BENCH_FILES) \
	    > $$dir/build.log 2>&1; then \
	    tail -30 $$dir/build.log; echo "FAIL  $$patch does not build"; failed=1; continue; fi; \
	  log=$$dir/run.log; \
	  timeout 120 $$dir/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_CLOCK) +verilator+quiet > $$log 2>&1 < /dev/null; \
	  first=$$(grep -m 1 -e '%Error' -e 'BENCH FAIL' $$log); \
	  if $(call run_passed,$$log); then echo "FAIL  $$patch survives $$run ($$log)"; failed=1; \
	  elif [ -z "$$first" ]; then echo "FAIL  $$run on $$patch ends without a check's report ($$log)"; failed=1; \
	  elif ! echo "$$first" | grep -qF "$$text"; then \
	    echo "FAIL  $$run on $$patch first fails elsewhere: $$first ($$log)"; failed=1; \
	  else echo "caught  $$patch by $$run: $$first"; fi; \
	done; exit $$failed; }

endif
