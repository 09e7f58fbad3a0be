# ============================================================================
# gatesim.mk  Scan shift and four-state reset simulations
# ============================================================================

GATESIM_DIR  := $(BUILD)/gatesim
MEASURE_DIR  ?= $(BUILD)/measure
GATESIM_SEED ?= 1
GATESIM_RUN  := python3 tests/gatesim/run_check.py

.PHONY: measure-scan-host measure-scan-top measure-four-state-host measure-four-state-top
.PHONY: gatesim-placed gatesim-cases

MEASURE_TARGETS += measure-scan-host measure-scan-top measure-four-state-host measure-four-state-top

# ----------------------------------------------------------------------------
# Netlists under test
# ----------------------------------------------------------------------------

# The routed netlists by default. GATESIM_STAGE=placed takes netlists
# written here from the placed databases instead, before routing exists.
GATESIM_STAGE ?= final
ifeq ($(GATESIM_STAGE),placed)
GATESIM_NETLIST_mhfe_host ?= $(GATESIM_DIR)/placed/mhfe_host/9_placed.v
GATESIM_NETLIST_mhfe_top  ?= $(GATESIM_DIR)/placed/mhfe_top/9_placed.v
GATESIM_NETLISTS          := $(GATESIM_NETLIST_mhfe_host) $(GATESIM_NETLIST_mhfe_top)
else
GATESIM_NETLIST_mhfe_host ?= $(BUILD)/pnr/mhfe_host/final.v
GATESIM_NETLIST_mhfe_top  ?= $(BUILD)/pnr/mhfe_top/final.v
GATESIM_NETLISTS          :=
endif

# Partition netlists of the top
GATESIM_PARTITIONS_mhfe_host :=
GATESIM_PARTITIONS_mhfe_top  := --partition mhfe_host=$(GATESIM_NETLIST_mhfe_host)

# The placed database is copied here, so that its netlist is never written
# beside the layout's own results and a changed database is seen. The link
# gives the top's settings the partition's abstract beside the top's folder.
gatesim-placed: $(GATESIM_DIR)/placed/mhfe_host/9_placed.v $(GATESIM_DIR)/placed/mhfe_top/9_placed.v

$(GATESIM_DIR)/placed/%/9_placed.v: PNR_THREADS = 2
$(GATESIM_DIR)/placed/%/9_placed.v: FORCE
	@test -f $(BUILD)/pnr/$*/9_placed.odb || { echo "no placed database of $*"; exit 1; }
	@if test -f $@ && cmp -s $(BUILD)/pnr/$*/9_placed.odb $(@D)/9_placed.odb; then exit 0; fi; \
	  mkdir -p $(@D) $(GATESIM_DIR)/placed/mhfe_host; \
	  cp $(BUILD)/pnr/$*/9_placed.odb $(@D)/9_placed.odb; \
	  ln -sfn $(abspath $(BUILD)/pnr/mhfe_host/abstract) $(GATESIM_DIR)/placed/mhfe_host/abstract; \
	  echo "writing the placed netlist of $*"; \
	  FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(subst mhfe_,,$*) FLOW_RESULTS=$(@D) \
	    FLOW_NETLIST=$(SYNTH_DIR)/$*/synth.v FLOW_SDC=constraints/$*.func.sdc \
	    $(PNR_RUN) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/write_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Cell and memory models
# ----------------------------------------------------------------------------

# The kit's models name the RVT cells only, so each file is copied once a
# threshold with its cells renamed. The sequential cells' outputs get a
# 10 ps delay, because with zero-delay clock buffers an event-driven
# simulator can let a flip-flop behind a deeper branch of a clock tree take
# its neighbour's new value (Icarus does behind eight buffers).
GATESIM_KIT_CELLS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
                       $(PLATFORM)/verilog/stdcell/empty.v)
GATESIM_MODELS    := $(GATESIM_DIR)/cells/models.f

$(GATESIM_MODELS): $(GATESIM_KIT_CELLS) mk/gatesim.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	test -n "$(GATESIM_KIT_CELLS)"
	for source in $(GATESIM_KIT_CELLS); do \
	  for flavour in R L SL; do \
	    copy=$(@D)/$$(basename $$source .v)_$$flavour.v; \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.01) (\2, int_fwire_\3);/' \
	        $$source > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	grep -q 'buf #(0.01) (QN' $(@D)/*_SEQ_*_SL.v
	printf '%s\n' $(REGFILE_MODELS) $(KIT_MODELS) >> $@.new
	mv $@.new $@

# The scan check takes copies of the memory models without their warning on
# an unknown address, which still corrupt the array on an unknown address or
# write enable. The unreached system task slowed the routed top's shift from
# 15 s to 666 s.
GATESIM_SCAN_MODELS := $(GATESIM_DIR)/memories/models.f

$(GATESIM_SCAN_MODELS): $(GATESIM_MODELS) $(KIT_MODELS) mk/gatesim.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	grep -v -x -F $(addprefix -e ,$(KIT_MODELS)) $(GATESIM_MODELS) > $@.new
	for source in $(KIT_MODELS); do \
	  copy=$(@D)/$$(basename $$source); \
	  sed -e '/^\s*\$$display("warning: ce_in=/d' $$source > $$copy; \
	  ! grep -q '\$$display' $$copy || exit 1; \
	  grep -q "mem\[j\] <= 'x;" $$copy || exit 1; \
	  echo $$copy >> $@.new; \
	done
	mv $@.new $@

# RTL and its models
$(GATESIM_DIR)/%/rtl_sources.f: FORCE
	@mkdir -p $(@D)
	@test -n "$(FILES_$*)" || { echo "no RTL files for $* in its design description"; exit 1; }
	@printf '%s\n' $(FILES_$*) $(REGFILE_MODELS) $(KIT_MODELS) $(CELL_MODELS) > $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

JSON_mhfe_host = $(HOST_JSON)
JSON_mhfe_top  = $(TOP_JSON)

# Shift period and reset window
GATESIM_TEST_PERIOD := 10.0
GATESIM_WINDOW      := 400

# gatesim_scan DESIGN, NETLIST, PARTITIONS, WORK, RESULT
gatesim_scan = $(GATESIM_RUN) scan --design $(1) --netlist $(2) $(3) --models $(GATESIM_SCAN_MODELS) \
  --period $(GATESIM_TEST_PERIOD) --work $(4) --measure $(5) \
  --simulate '$(call simulate_netlist,scan_tb,{files},$(GATESIM_SEED))'

# gatesim_four_state DESIGN, NETLIST, PARTITIONS, RTL_SOURCES, WORK, RESULT
gatesim_four_state = $(GATESIM_RUN) four_state --design $(1) --description $(JSON_$(1)) \
  --netlist $(2) $(3) --models $(GATESIM_MODELS) --rtl-sources $(4) --window $(GATESIM_WINDOW) \
  --work $(5) --measure $(6) \
  --simulate-rtl '$(call simulate_rtl,reset_tb,{files},$(GATESIM_SEED))' \
  --simulate-netlist '$(call simulate_netlist,reset_tb,{files},$(GATESIM_SEED))'

# gatesim_inputs RESULT, MORE: models, memory copies, netlists and MORE,
# made first in the recipe, so that a failure there is written as the
# check's result and no earlier PASS is left behind
define gatesim_inputs
	@rm -f $(1)
	@mkdir -p $(dir $(1))
	@$(MAKE) -s --no-print-directory $(GATESIM_MODELS) $(KIT_MODELS) $(GATESIM_NETLISTS) $(2) \
	  || { echo "FAIL models or netlists could not be made" | tee $(1); exit 1; }
endef

measure-scan-host measure-scan-top: measure-scan-%:
	$(call gatesim_inputs,$(MEASURE_DIR)/scan_mhfe_$*.txt,$(GATESIM_SCAN_MODELS))
	$(call gatesim_scan,mhfe_$*,$(GATESIM_NETLIST_mhfe_$*),$(GATESIM_PARTITIONS_mhfe_$*),$(GATESIM_DIR)/mhfe_$*/scan,$(MEASURE_DIR)/scan_mhfe_$*.txt)

measure-four-state-host measure-four-state-top: measure-four-state-%: $(GATESIM_DIR)/mhfe_%/rtl_sources.f
	$(call gatesim_inputs,$(MEASURE_DIR)/four_state_mhfe_$*.txt)
	$(call gatesim_four_state,mhfe_$*,$(GATESIM_NETLIST_mhfe_$*),$(GATESIM_PARTITIONS_mhfe_$*),$<,$(GATESIM_DIR)/mhfe_$*/four_state,$(MEASURE_DIR)/four_state_mhfe_$*.txt)

# ----------------------------------------------------------------------------
# Faulty inputs, each of which must fail its check
# ----------------------------------------------------------------------------

GATESIM_CASES := $(GATESIM_DIR)/cases
GATESIM_BREAK := python3 tests/gatesim/break_netlist.py
CASE_HOST     := $(GATESIM_CASES)/netlists/mhfe_host
CASE_TOP      := $(GATESIM_CASES)/netlists/mhfe_top

# gatesim_case NAME, PATTERN, COMMAND: COMMAND writes its result to
# $(GATESIM_CASES)/NAME/result.txt, and must fail with PATTERN there
define gatesim_case
	@mkdir -p $(GATESIM_CASES)/$(1)
	@$(3) > $(GATESIM_CASES)/$(1)/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq '$(2)' $(GATESIM_CASES)/$(1)/result.txt; then \
	    echo "case $(1) failed as it must: $$(tail -n 1 $(GATESIM_CASES)/$(1)/result.txt | cut -c1-150)"; \
	  else \
	    echo "case $(1) did not fail as it must ($(GATESIM_CASES)/$(1)/run.log)"; exit 1; \
	  fi
endef

case_result = $(GATESIM_CASES)/$(1)/result.txt
case_work   = $(GATESIM_CASES)/$(1)/work

gatesim-cases: $(GATESIM_DIR)/mhfe_host/rtl_sources.f
	@$(MAKE) -s --no-print-directory $(GATESIM_MODELS) $(GATESIM_SCAN_MODELS) $(KIT_MODELS) $(GATESIM_NETLISTS)
	@mkdir -p $(CASE_HOST) $(CASE_TOP)

# Scan: a chain cut, two flip-flops swapped, a scan enable tied off, a
# missing netlist and a run stopped by its time limit
	$(GATESIM_BREAK) cut --source $(GATESIM_NETLIST_mhfe_host) --top mhfe_host --chain 3 --out $(CASE_HOST)/cut.v
	$(call gatesim_case,scan_cut,^FAIL trace: chain 3 ends at,\
	  $(call gatesim_scan,mhfe_host,$(CASE_HOST)/cut.v,,$(call case_work,scan_cut),$(call case_result,scan_cut)))
	$(GATESIM_BREAK) swap --source $(GATESIM_NETLIST_mhfe_host) --top mhfe_host --chain 3 --out $(CASE_HOST)/swap.v
	$(call gatesim_case,scan_swap,^FAIL trace: .* lie on no chain,\
	  $(call gatesim_scan,mhfe_host,$(CASE_HOST)/swap.v,,$(call case_work,scan_swap),$(call case_result,scan_swap)))
	$(GATESIM_BREAK) enable --source $(GATESIM_NETLIST_mhfe_host) --top mhfe_host --chain 3 --out $(CASE_HOST)/enable.v
	$(call gatesim_case,scan_enable,^FAIL chains 3 do not shift,\
	  $(call gatesim_scan,mhfe_host,$(CASE_HOST)/enable.v,,$(call case_work,scan_enable),$(call case_result,scan_enable)))
	$(GATESIM_BREAK) enable --source $(GATESIM_NETLIST_mhfe_top) --top mhfe_top --chain 5 \
	  $(GATESIM_PARTITIONS_mhfe_top) --out $(CASE_TOP)/enable.v
	$(call gatesim_case,scan_enable_top,^FAIL chains 5 do not shift,\
	  $(call gatesim_scan,mhfe_top,$(CASE_TOP)/enable.v,$(GATESIM_PARTITIONS_mhfe_top),$(call case_work,scan_enable_top),$(call case_result,scan_enable_top)))
	$(call gatesim_case,scan_missing,^FAIL missing input,\
	  $(call gatesim_scan,mhfe_host,$(CASE_HOST)/absent.v,,$(call case_work,scan_missing),$(call case_result,scan_missing)))
	$(call gatesim_case,scan_timeout,^FAIL simulation timed out,\
	  $(call gatesim_scan,mhfe_top,$(GATESIM_NETLIST_mhfe_top),$(GATESIM_PARTITIONS_mhfe_top),$(call case_work,scan_timeout),$(call case_result,scan_timeout)) --timeout 5)

# Four states: a control output driven unknown in the RTL and in the
# netlists, and a netlist cut short
	$(GATESIM_BREAK) rtl-unknown --source rtl/host/mhfe_host.sv --port tx_frame_valid --out $(CASE_HOST)/mhfe_host.sv
	sed 's#^rtl/host/mhfe_host.sv$$#$(CASE_HOST)/mhfe_host.sv#' $< > $(CASE_HOST)/rtl_sources.f
	grep -q '^$(CASE_HOST)/mhfe_host.sv$$' $(CASE_HOST)/rtl_sources.f
	$(call gatesim_case,four_state_rtl,^FAIL rtl: .*[(, ]tx_frame_valid[,)],\
	  $(call gatesim_four_state,mhfe_host,-,,$(CASE_HOST)/rtl_sources.f,$(call case_work,four_state_rtl),$(call case_result,four_state_rtl)) --only rtl)
	$(GATESIM_BREAK) unknown --source $(GATESIM_NETLIST_mhfe_host) --top mhfe_host --port tx_frame_valid --out $(CASE_HOST)/unknown.v
	$(call gatesim_case,four_state_netlist,^FAIL netlist: .*[(, ]tx_frame_valid[,)],\
	  $(call gatesim_four_state,mhfe_host,$(CASE_HOST)/unknown.v,,$<,$(call case_work,four_state_netlist),$(call case_result,four_state_netlist)) --only netlist)
	$(GATESIM_BREAK) unknown --source $(GATESIM_NETLIST_mhfe_top) --top mhfe_top --port pcs_tx_valid --out $(CASE_TOP)/unknown.v
	$(call gatesim_case,four_state_top,^FAIL netlist: .*[(, ]pcs_tx_valid[,)],\
	  $(call gatesim_four_state,mhfe_top,$(CASE_TOP)/unknown.v,$(GATESIM_PARTITIONS_mhfe_top),$<,$(call case_work,four_state_top),$(call case_result,four_state_top)) --only netlist)
	head -c 1000000 $(GATESIM_NETLIST_mhfe_host) > $(CASE_HOST)/short.v
	$(call gatesim_case,four_state_short,^FAIL simulator exited [1-9][0-9]* without a result,\
	  $(call gatesim_four_state,mhfe_host,$(CASE_HOST)/short.v,,$<,$(call case_work,four_state_short),$(call case_result,four_state_short)) --only netlist)
