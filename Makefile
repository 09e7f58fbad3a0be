# ============================================================================
# Makefile  Synthesis, lint, testbench and sign-off entry points
# ============================================================================

BUILD     := build
PLATFORM  := $(FLOW_HOME)/platforms/asap7
THREADS   := 4

.PHONY: all synth synth-host synth-top lint bench bench-four-state check-design early early-host early-top signoff FORCE
all: synth

include tools/tools.mk

# The layout flow's stages, which may set EARLY_<level> and SIGNOFF_INPUTS
-include flow.mk

# Own checks and hand-off rules; each file adds its checks to MEASURE_TARGETS
MEASURE_TARGETS :=
-include $(wildcard mk/*.mk)

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

# json_get FILE, PYTHON_EXPRESSION_OF_d: a field of a design description
json_get = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(2))' $(1) 2>/dev/null)

TOP_JSON  := design.json
HOST_JSON := designs/mhfe_host.json

FILES_mhfe_top  := $(call json_get,$(TOP_JSON)," ".join(d["files"]))
FILES_mhfe_host := $(call json_get,$(HOST_JSON)," ".join(d["files"]))

SDC_mhfe_top    := constraints/mhfe_top.func.sdc
SDC_mhfe_host   := constraints/mhfe_host.func.sdc

RESETS_mhfe_top  := rst_core_n rst_host0_n rst_host1_n rst_host2_n rst_host3_n rst_mgmt_n
RESETS_mhfe_host := rst_core_n rst_host_n

# The partition is hardened on its own, so the top keeps it as an instance
BOXES_mhfe_top  := mhfe_host
BOXES_mhfe_host :=

# ----------------------------------------------------------------------------
# Models for simulation
# ----------------------------------------------------------------------------

# The kit's single-port models OR each write into the old word. Run-time
# copies outside the repository store the written word instead.
KIT_RAMS       := fakeram_256x128 fakeram_256x64 fakeram7_256x256
KIT_MODELS     := $(KIT_RAMS:%=$(BUILD)/infra/kit/%.v)
REGFILE_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv

# Only the clock gate is taken from the kit's cell models
CELL_MODELS    := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BUILD)/infra/kit/%.v: $(PLATFORM)/verilog/%.v
	@mkdir -p $(@D)
	sed -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

# ----------------------------------------------------------------------------
# Cell libraries for timing
# ----------------------------------------------------------------------------

# Every session that times or repairs reads the first issue of each cell
# library and run-time copies of the sequential ones, as the sign-off timer
# does. The copies take the condition off the clock gates' CLK to GCLK arc,
# which would otherwise leave the registers behind a gate untimed where case
# analysis holds its enable or SE at 1.
LIBERTY_DIR    := $(BUILD)/liberty
LIBERTY_COPIES := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
export FLOW_LIBERTY := $(abspath $(LIBERTY_DIR))

$(LIBERTY_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib scripts/liberty_copy.py
	@mkdir -p $(@D)
	python3 scripts/liberty_copy.py $< $@ --expect 10

# The copy must blank the GCLK arc's condition alone, and fail on a count
# other than the expected one; the timing table must fail on a cut report
.PHONY: check-timing-script-cases
check-timing-script-cases:
	python3 scripts/liberty_copy.py tests/cases/liberty_gate_arcs.lib $(BUILD)/liberty_case.lib --expect 1
	test $$(diff tests/cases/liberty_gate_arcs.lib $(BUILD)/liberty_case.lib | grep -c '^<') -eq 1
	! python3 scripts/liberty_copy.py tests/cases/liberty_gate_arcs.lib $(BUILD)/liberty_case.lib --expect 2
	! python3 scripts/slack_table.py --flow tests/cases/slack_flow_cut --signoff tests/cases --ports 'scan_in*'
	rm -rf $(BUILD)/slack_case
	python3 tests/cases/slack_unchecked_port.py $(BUILD)/slack_case
	! python3 scripts/slack_table.py --flow $(BUILD)/slack_case/flow --signoff $(BUILD)/slack_case/signoff \
	  --ports 'scan_in*' > $(BUILD)/slack_case/table.txt 2>&1
	grep -q 'no check from scan_in\[9\], which sign-off times' $(BUILD)/slack_case/table.txt
	sed -i '/scan_in\[9\]/d' $(BUILD)/slack_case/signoff/timing/*/*/sta.tsv
	python3 scripts/slack_table.py --flow $(BUILD)/slack_case/flow --signoff $(BUILD)/slack_case/signoff \
	  --ports 'scan_in*' > $(BUILD)/slack_case/table.txt

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the tools or the content of its inputs
# change, so a stage reruns only then, whatever the files' times say.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(TOOL_VERSIONS)' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth

synth: synth-host synth-top
synth-host: $(SYNTH_DIR)/mhfe_host/synth.v $(SYNTH_DIR)/mhfe_host/units.txt
synth-top:  $(SYNTH_DIR)/mhfe_top/synth.v  $(SYNTH_DIR)/mhfe_top/units.txt

# Stamps and lists are kept, or make would take them as intermediate files
.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256 $(SYNTH_DIR)/%/files.f

$(SYNTH_DIR)/%/inputs.sha256: $(LIBERTY_COPIES) FORCE
	@test -n "$(FILES_$*)" || { echo "no RTL files for $* in its design description"; exit 1; }
	$(call stamp,$(FILES_$*) $(SDC_$*) tools/synth.tcl $(LIBERTY_COPIES),$* $(BOXES_$*) $(RESETS_$*) $(FILES_$*))

$(SYNTH_DIR)/%/files.f: $(SYNTH_DIR)/%/inputs.sha256
	printf '%s\n' $(FILES_$*) > $@

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/files.f
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/files.f SYNTH_SDC=$(SDC_$*) \
	SYNTH_RESETS="$(RESETS_$*)" SYNTH_BOXES="$(BOXES_$*)" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(@D)/synth.log || true

$(SYNTH_DIR)/%/units.txt: $(SYNTH_DIR)/%/synth.v scripts/unit_cells.py
	python3 scripts/unit_cells.py --top $* $< > $@
	cat $@

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

LINT_DIR := $(BUILD)/infra/lint

# Waivers, each with its reason:
#   scan_in              chains are stitched in layout, so the RTL ports have no load
#   rx_frame_bytes[5]    a count of 1 to 32 has bit 5 set exactly when bits 4:0 are 0
#   cfg_req_addr[1:0]    the register port ignores them
#   mac_rx crc_value     the receive check reads crc_next alone
LINT_WAIVERS := \
  'lint_off -rule UNUSEDSIGNAL    -file "*rtl/host/mhfe_host.sv" -match "*scan_in*"' \
  'lint_off -rule UNUSEDSIGNAL    -file "*rtl/top/mhfe_top.sv"   -match "*scan_in?[7:0]"' \
  'lint_off -rule UNUSEDSIGNAL    -file "*rtl/host/rx_fifo.sv"   -match "*rx_frame_bytes?[5]"' \
  'lint_off -rule UNUSEDSIGNAL    -file "*rtl/top/cfg_regs.sv"   -match "*cfg_req_addr?[1:0]"' \
  'lint_off -rule PINCONNECTEMPTY -file "*rtl/top/mac_rx.sv"     -match "*crc_value*"'

lint: $(LINT_CELLS) $(KIT_MODELS)
	@mkdir -p $(LINT_DIR)
	printf '%s\n' '`verilator_config' 'lint_off -file "$(PLATFORM)/*"' 'lint_off -file "*/infra/kit/*"' \
	  'lint_off -rule UNUSEDPARAM -file "*rtl/mhfe_pkg.sv"' $(LINT_WAIVERS) > $(LINT_DIR)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps $(LINT_DIR)/kit.vlt --top-module mhfe_host \
	  $(FILES_mhfe_host) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS)
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps $(LINT_DIR)/kit.vlt --top-module mhfe_top \
	  $(FILES_mhfe_top) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS)
	$(call lint_synthesis,mhfe_host,$(FILES_mhfe_host))
	$(call lint_synthesis,mhfe_top,$(FILES_mhfe_top))

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

BENCH_DIR   := $(BUILD)/infra/bench
BENCH_TOP   := $(call json_get,$(TOP_JSON),d["bench"]["top"])
BENCH_FILES := $(call json_get,$(TOP_JSON)," ".join(d["bench"]["files"]))
BENCH_CLOCK := $(call json_get,$(TOP_JSON),d["clocks"][0]["period_ns"])
BENCH_SIM   := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_DUT   := $(call json_get,$(TOP_JSON),d["top"])

# The kit's models are built first, since the stamp hashes their content
$(BENCH_DIR)/inputs.sha256: FORCE $(KIT_MODELS)
	$(call stamp,$(FILES_mhfe_top) $(BENCH_FILES) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS),$(BENCH_TOP))

$(BENCH_SIM): $(BENCH_DIR)/inputs.sha256 $(KIT_MODELS)
	test -n "$(BENCH_TOP)"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(FILES_mhfe_top) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Each run passes when its last line is BENCH PASS and no line reports a
# failure; the simulator's own closing lines begin with a dash
bench: $(BENCH_SIM)
	python3 -c 'import json; [print(run) for run in json.load(open("$(TOP_JSON)"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@failed=0; while read -r run; do \
	  log=$(BENCH_DIR)/$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  timeout 120 $(BENCH_SIM) $$run +period_ns=$(BENCH_CLOCK) +verilator+quiet > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$run"; \
	  else echo "FAIL  $$run ($$log)"; failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

# The first run again in four states, from unknown registers and memories.
# Every stimulus stream is seeded from the run's seed alone, so its digest
# must equal the two-state run's. The reset runs then start the design from
# random two-state values, once for each seed.
FOUR_STATE_LIST  := $(BENCH_DIR)/four_state.f
FOUR_STATE_SEEDS := 1 2 3

# same_stimulus LOG, LOG: both logs print one and the same stimulus digest
same_stimulus = first=$$(grep '^stimulus digest' $(1)); second=$$(grep '^stimulus digest' $(2)); \
  if [ -z "$$first" ] || [ "$$first" != "$$second" ]; then \
    echo "stimulus differs: $(1) '$$first', $(2) '$$second'"; exit 1; fi

# run_passed LOG: the last line of the bench is BENCH PASS and no line fails
run_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

# The comparison must pass on one log and fail on another seed's or on none
.PHONY: bench-digest-cases
bench-digest-cases:
	$(call same_stimulus,tests/cases/bench_digest_seed1.log,tests/cases/bench_digest_seed1.log)
	! ( $(call same_stimulus,tests/cases/bench_digest_seed1.log,tests/cases/bench_digest_seed2.log) )
	! ( $(call same_stimulus,tests/cases/bench_digest_seed1.log,/dev/null) )

bench-four-state: bench-digest-cases $(BENCH_SIM) $(KIT_MODELS)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(FILES_mhfe_top) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS) $(BENCH_FILES) > $(FOUR_STATE_LIST)
	python3 -c 'import json; [print(run) for run in json.load(open("$(TOP_JSON)"))["bench"]["plusargs"]]' > $(BENCH_DIR)/four_state_runs.txt
	run=$$(head -n 1 $(BENCH_DIR)/four_state_runs.txt); \
	  timeout 120 $(BENCH_SIM) $$run +period_ns=$(BENCH_CLOCK) +verilator+quiet > $(BENCH_DIR)/two_state.log 2>&1; \
	  timeout 600 $(call simulate_four_state,$(BENCH_TOP),$(FOUR_STATE_LIST),1,$$run +period_ns=$(BENCH_CLOCK)) \
	  > $(BENCH_DIR)/four_state.log 2>&1; status=$$?; \
	  tail -n 4 $(BENCH_DIR)/four_state.log; \
	  [ $$status -eq 0 ] && $(call run_passed,$(BENCH_DIR)/four_state.log) && $(call run_passed,$(BENCH_DIR)/two_state.log) \
	  || { echo "FAIL  $$run in four states"; exit 1; }; \
	  $(call same_stimulus,$(BENCH_DIR)/two_state.log,$(BENCH_DIR)/four_state.log); \
	  echo "pass  $$run in four states, with the two-state run's $$(grep '^stimulus digest' $(BENCH_DIR)/two_state.log)"
	@grep '+test=reset_' $(BENCH_DIR)/four_state_runs.txt > $(BENCH_DIR)/random_start_runs.txt \
	  || { echo "no reset runs in $(TOP_JSON)"; exit 1; }; \
	failed=0; while read -r run; do for seed in $(FOUR_STATE_SEEDS); do \
	  log=$(BENCH_DIR)/random_start_$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' '_')_$$seed.log; \
	  timeout 600 $(call simulate_random_start,$(BENCH_TOP),$(FOUR_STATE_LIST),$$seed,$(BENCH_DUT),$$run +period_ns=$(BENCH_CLOCK)) \
	    > $$log 2>&1 < /dev/null; status=$$?; \
	  if [ $$status -eq 0 ] && $(call run_passed,$$log); then echo "pass  $$run from random start $$seed"; \
	  else echo "FAIL  $$run from random start $$seed ($$log)"; failed=1; fi; \
	done; done < $(BENCH_DIR)/random_start_runs.txt; exit $$failed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Lock and design description of both levels
check-design:
	signoff run signoff/mhfe_host.toml --only lock,design
	signoff run signoff/mhfe_top.toml --only lock,design

# Constraints of both levels against the synthesized netlists; the layout
# flow gives a placed database in their place once it has one
EARLY_mhfe_host ?= $(SYNTH_DIR)/mhfe_host/synth.v
EARLY_mhfe_top  ?= $(SYNTH_DIR)/mhfe_top/synth.v

# The two levels' runs are independent, so make -j runs them side by side
EARLY_CORES ?= $(THREADS)

early: early-host early-top

early-host: $(EARLY_mhfe_host)
	signoff run signoff/mhfe_host.toml -j $(EARLY_CORES) --early $(EARLY_mhfe_host)

early-top: $(EARLY_mhfe_top)
	signoff run signoff/mhfe_top.toml -j $(EARLY_CORES) --early $(EARLY_mhfe_top)

FORCE:

# Checks of every landing
include ci.mk
