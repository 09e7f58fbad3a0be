# ============================================================================
# eco.mk  Functional ECO: patched RTL copy and its proof
# ============================================================================

ECO_DIR   := $(BUILD)/eco
ECO_PATCH := eco/stopped_host.patch
PROOF_DIR := $(BUILD)/formal/stopped_host
PROOF_SBY := tests/formal/stopped_host/stopped_host.sby

# The second ECO, resets in any order, is applied after the first
ECO_RESET_DIR   := $(BUILD)/eco_reset
ECO_RESET_PATCH := eco/reset_order.patch

.PHONY: eco-rtl proof-stopped-host proof-stopped-host-unpatched

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The frozen RTL stays as it is; each ECO's RTL is a patched copy. Each patch
# must then reverse cleanly, which fails on any hunk left out.
eco-rtl: $(ECO_DIR)/mhfe_host.json $(ECO_RESET_DIR)/mhfe_host.json

# patched_rtl FOLDER, PATCHES: the RTL copied to FOLDER/rtl with PATCHES
# applied in order, and the partition's design description pointing at it
define patched_rtl
	rm -rf $(1)/rtl
	@mkdir -p $(1)
	cp -r rtl $(1)/rtl
	for patch in $(2); do \
	  patch -d $(1) -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	for patch in $(shell printf '%s\n' $(2) | tac); do \
	  patch -d $(1) -p1 --reverse --dry-run --batch -i $(CURDIR)/$$patch > /dev/null || exit 1; \
	  patch -d $(1) -p1 --reverse --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch > /dev/null || exit 1; \
	done
	diff -r rtl $(1)/rtl
	for patch in $(2); do \
	  patch -d $(1) -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch > /dev/null || exit 1; \
	done
	python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); \
	  move = lambda path: sys.argv[2] + "/" + path if path.startswith("rtl/") else path; \
	  d["files"] = [move(path) for path in d["files"]]; \
	  d["bench"]["files"] = [move(path) for path in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  designs/mhfe_host.json $(1) $(1)/mhfe_host.json
endef

$(ECO_DIR)/mhfe_host.json: $(ECO_PATCH) designs/mhfe_host.json $(shell find rtl -type f)
	$(call patched_rtl,$(ECO_DIR),$(ECO_PATCH))

$(ECO_RESET_DIR)/mhfe_host.json: $(ECO_PATCH) $(ECO_RESET_PATCH) designs/mhfe_host.json $(shell find rtl -type f)
	$(call patched_rtl,$(ECO_RESET_DIR),$(ECO_PATCH) $(ECO_RESET_PATCH))

# ----------------------------------------------------------------------------
# Stopped-host proof
# ----------------------------------------------------------------------------

# k-induction on the patched copy, so a pass holds for every cycle
proof-stopped-host: eco-rtl $(BUILD)/infra/kit/fakeram_256x128.v
	@mkdir -p $(PROOF_DIR)
	sby -f -d $(PROOF_DIR)/patched $(PROOF_SBY) patched

# The frozen RTL must fail the same proof, and on a flush that ends
proof-stopped-host-unpatched: $(BUILD)/infra/kit/fakeram_256x128.v
	@mkdir -p $(PROOF_DIR)
	sby -f -d $(PROOF_DIR)/unpatched $(PROOF_SBY) unpatched
	grep -E 'failed assertion stopped_host_check\.(rx|tx)_flushing' $(PROOF_DIR)/unpatched/logfile.txt

# ----------------------------------------------------------------------------
# Testbench on the patched RTL
# ----------------------------------------------------------------------------

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_KIT_MODELS := $(addprefix $(BUILD)/infra/kit/,fakeram_256x128.v fakeram_256x64.v fakeram7_256x256.v)

.PHONY: eco-bench

# Every run of the top's bench, as make bench runs them
eco-bench: eco-rtl $(ECO_KIT_MODELS)
	@mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(ECO_BENCH_DIR)/obj \
	  $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(FILES_mhfe_top)) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS) \
	  $(BENCH_FILES) > $(ECO_BENCH_DIR)/build.log 2>&1 || { tail -30 $(ECO_BENCH_DIR)/build.log; exit 1; }
	python3 -c 'import json; [print(run) for run in json.load(open("$(TOP_JSON)"))["bench"]["plusargs"]]' > $(ECO_BENCH_DIR)/runs.txt
	@failed=0; while read -r run; do \
	  log=$(ECO_BENCH_DIR)/$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  timeout 120 $(ECO_BENCH_DIR)/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_CLOCK) +verilator+quiet > $$log 2>&1; \
	  if $(call run_passed,$$log); then echo "pass  $$run"; \
	  else echo "FAIL  $$run ($$log)"; failed=1; fi; \
	done < $(ECO_BENCH_DIR)/runs.txt; exit $$failed

# ----------------------------------------------------------------------------
# Four-state reset run on the patched RTL
# ----------------------------------------------------------------------------

# The bench's reset_each run from all-unknown registers and memories, with
# the partition RTL taken from the patched copy
.PHONY: eco-four-state

eco-four-state: eco-rtl $(ECO_KIT_MODELS)
	printf '%s\n' $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(FILES_mhfe_top)) $(REGFILE_MODELS) $(KIT_MODELS) \
	  $(CELL_MODELS) $(BENCH_FILES) > $(ECO_DIR)/four_state.f
	run=$$(python3 -c 'import json; print([run for run in json.load(open("$(TOP_JSON)"))["bench"]["plusargs"] if "test=reset_each" in run][0])'); \
	  timeout 600 $(call simulate_four_state,$(BENCH_TOP),$(ECO_DIR)/four_state.f,1,$$run +period_ns=$(BENCH_CLOCK)) \
	  > $(ECO_DIR)/four_state_reset_each.log 2>&1; status=$$?; \
	  grep -v '^ *Time' $(ECO_DIR)/four_state_reset_each.log | tail -n 4; \
	  [ $$status -eq 0 ] && $(call run_passed,$(ECO_DIR)/four_state_reset_each.log) \
	  || { echo "FAIL  $$run in four states on the patched RTL"; exit 1; }; \
	  echo "pass  $$run in four states on the patched RTL"
