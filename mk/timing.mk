# ============================================================================
# timing.mk  Flat timing, clock tree and crossing skew checks
# ============================================================================

TIMING_DIR         := $(BUILD)/timing_checks
TIMING_MEASURE_DIR ?= $(BUILD)/measure
TIMING_WORK        ?= $(TIMING_DIR)
TIMING_THREADS     ?= 4

.PHONY: measure-flat-timing-top measure-clock-tree-host measure-clock-tree-top
.PHONY: measure-crossing-skew-host measure-crossing-skew-top measure-timing-cases

MEASURE_TARGETS += measure-flat-timing-top measure-clock-tree-host measure-clock-tree-top
MEASURE_TARGETS += measure-crossing-skew-host measure-crossing-skew-top

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Specification limits in ps
TIMING_TREE_LIMITS    ?= core_clk 600 100 host_clk* 350 80
TIMING_DELAY_LIMIT_PS ?= 700
TIMING_SKEW_LIMIT_PS  ?= 150
TIMING_SLACK_FLOOR_PS ?= 0

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The routed views of each level by default. A stage named instead, such as
# TIMING_STAGE_mhfe_host=10_cts, is read from its database with estimated
# wires, one estimate serving every corner.
TIMING_STAGE           ?= final
TIMING_STAGE_mhfe_host ?= $(TIMING_STAGE)
TIMING_STAGE_mhfe_top  ?= $(TIMING_STAGE)

timing_views = $(TIMING_DIR)/views/$(TIMING_STAGE_$(1))/$(1)
timing_final = $(filter final,$(TIMING_STAGE_$(1)))
timing_spef  = $(if $(call timing_final,$(1)),$(PNR_DIR)/$(1)/final_$(2).spef,$(call timing_views,$(1)).spef)

TIMING_NETLIST_mhfe_host ?= $(if $(call timing_final,mhfe_host),$(PNR_DIR)/mhfe_host/final.v,$(call timing_views,mhfe_host).v)
TIMING_NETLIST_mhfe_top  ?= $(if $(call timing_final,mhfe_top),$(PNR_DIR)/mhfe_top/final.v,$(call timing_views,mhfe_top).v)
TIMING_SPEF_mhfe_host_SS ?= $(call timing_spef,mhfe_host,SS)
TIMING_SPEF_mhfe_host_TT ?= $(call timing_spef,mhfe_host,TT)
TIMING_SPEF_mhfe_host_FF ?= $(call timing_spef,mhfe_host,FF)
TIMING_SPEF_mhfe_top_SS  ?= $(call timing_spef,mhfe_top,SS)
TIMING_SPEF_mhfe_top_TT  ?= $(call timing_spef,mhfe_top,TT)
TIMING_SPEF_mhfe_top_FF  ?= $(call timing_spef,mhfe_top,FF)

# Clocks are ideal until a level has its tree, and a flat run needs both
timing_before_tree = $(filter 1_% 2_% 3_% 4_% 5_% 6_% 7_% 8_% 9_%,$(1))
TIMING_CLOCKS_mhfe_host ?= $(if $(call timing_before_tree,$(TIMING_STAGE_mhfe_host)),ideal,propagated)
TIMING_CLOCKS_mhfe_top  ?= $(if $(call timing_before_tree,$(TIMING_STAGE_mhfe_host) $(TIMING_STAGE_mhfe_top)),ideal,propagated)

# Views of an unfinished stage
# They are written again whenever the stage's database is newer. The
# database is not a prerequisite, so a check never starts the layout flow.
TIMING_VIEWS = $(foreach design,mhfe_host $(1),$(if $(call timing_final,$(design)),,$(call timing_views,$(design)).v))

$(TIMING_DIR)/views/%/mhfe_host.v: PNR_THREADS = $(TIMING_THREADS)
$(TIMING_DIR)/views/%/mhfe_top.v:  PNR_THREADS = $(TIMING_THREADS)

# timing_views_rule DESIGN
define timing_views_rule
$(TIMING_DIR)/views/%/$(1).v: FORCE
	@database=$(PNR_DIR)/$(1)/$$*.odb; \
	  test -f $$$$database || { echo "no database $$$$database"; exit 1; }; \
	  if test -f $$@ && test -f $$(@:.v=.spef) && test $$@ -nt $$$$database; then exit 0; fi; \
	  mkdir -p $$(@D); echo "writing the $$* netlist and wire estimates of $(1)"; \
	  $$($(1)_ENV) MEASURE_STAGE=$$* MEASURE_VIEWS=$$(@:.v=) $$(PNR_RUN) flow/measure/views.tcl \
	    > $$(@:.v=.log) 2>&1 || { rm -f $$@; tail -20 $$(@:.v=.log); exit 1; }
endef
$(eval $(call timing_views_rule,mhfe_host))
$(eval $(call timing_views_rule,mhfe_top))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# timing_session DESIGN, SCRIPT, MODE, CORNER, RESULT, EXTRA_ENVIRONMENT
# A session that stops leaves no result, which the summary reports as a
# failure. Every session takes the top's results folder, from which the
# top's layout settings find the memories.
define timing_session
	@echo "$(2) $(1) $(3) $(4)"
	@mkdir -p $(dir $(5))
	@rm -f $(5)
	@env FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(PNR_DIR)/mhfe_top FLOW_CORNER=$(4) \
	  MEASURE_DESIGN=$(1) MEASURE_MODE=$(3) MEASURE_CLOCKS=$(TIMING_CLOCKS_$(1)) \
	  MEASURE_HOST_NETLIST=$(TIMING_NETLIST_mhfe_host) MEASURE_TOP_NETLIST=$(TIMING_NETLIST_mhfe_top) \
	  MEASURE_HOST_SPEF=$(TIMING_SPEF_mhfe_host_$(4)) MEASURE_TOP_SPEF=$(TIMING_SPEF_mhfe_top_$(4)) \
	  MEASURE_OUT=$(5) $(6) $(PNR_RUN) $(2) > $(5:.txt=.log) 2>&1 \
	  || echo "  stopped, see $(5:.txt=.log)"
endef

# timing_views_or_fail CHECK, DESIGN: the views of an unfinished stage, or
# a failed report when they cannot be written
define timing_views_or_fail
	@mkdir -p $(TIMING_MEASURE_DIR)
	@rm -f $(TIMING_MEASURE_DIR)/$(1)_$(2).txt
	@views="$(call TIMING_VIEWS,$(filter mhfe_top,$(2)))"; \
	  test -z "$$views" || $(MAKE) --no-print-directory $$views \
	  || { echo "FAIL views of stage $(TIMING_STAGE_mhfe_host) / $(TIMING_STAGE_mhfe_top) not written" \
	       > $(TIMING_MEASURE_DIR)/$(1)_$(2).txt; exit 1; }
endef

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# Flat sessions
TIMING_FLAT_SESSIONS ?= func_SS func_TT func_FF shift_SS shift_TT shift_FF
TIMING_FLAT_WORK     := $(TIMING_WORK)/flat_timing

# timing_flat_session MODE CORNER
timing_flat_session = $(call timing_session,mhfe_top,flow/measure/flat_timing.tcl,$(word 1,$(1)),$(word 2,$(1)),$(TIMING_FLAT_WORK)/$(word 1,$(1))_$(word 2,$(1)).txt,MEASURE_SLACK_FLOOR_PS=$(TIMING_SLACK_FLOOR_PS))

# Recipe line break
define timing_newline


endef

measure-flat-timing-top: PNR_THREADS = $(TIMING_THREADS)
measure-flat-timing-top:
	$(call timing_views_or_fail,flat_timing,mhfe_top)
	$(foreach session,$(TIMING_FLAT_SESSIONS),$(call timing_flat_session,$(subst _, ,$(session)))$(timing_newline))
	@python3 scripts/measure_summary.py --out $(TIMING_MEASURE_DIR)/flat_timing_mhfe_top.txt \
	  $(TIMING_FLAT_SESSIONS:%=$(TIMING_FLAT_WORK)/%.txt)

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# The top's figures come from the flat run, partitions included, and the
# partition's from its own netlist, where its host_clk tree is built. The
# limits apply in the functional mode at SS, and the other sessions give
# figures alone for the integration notes.
TIMING_TREE_FIGURES_mhfe_host  := func:TT:core_clk func:FF:core_clk func:TT:host_clk func:FF:host_clk \
                                  shift:SS:test_clk shift:TT:test_clk shift:FF:test_clk
TIMING_TREE_FIGURES_mhfe_top   := func:SS:mgmt_clk func:TT:* func:FF:* shift:SS:test_clk* shift:TT:test_clk* shift:FF:test_clk*

# timing_tree_figures DESIGN, MODE:CORNER:PATTERN
timing_tree_figures = $(call timing_session,$(1),flow/measure/clock_tree.tcl,$(word 1,$(subst :, ,$(2))),$(word 2,$(subst :, ,$(2))),$(TIMING_WORK)/clock_tree/$(1)_$(word 1,$(subst :, ,$(2)))_$(word 2,$(subst :, ,$(2)))_$(subst *,all,$(word 3,$(subst :, ,$(2)))).txt,MEASURE_TREE_LIMITS="$(word 3,$(subst :, ,$(2))) - -")

# timing_tree_check DESIGN, SHORT
define timing_tree_check
measure-clock-tree-$(2): PNR_THREADS = $(TIMING_THREADS)
measure-clock-tree-$(2):
	$$(call timing_views_or_fail,clock_tree,$(1))
	$$(call timing_session,$(1),flow/measure/clock_tree.tcl,func,SS,$(TIMING_WORK)/clock_tree/$(1).txt,MEASURE_TREE_LIMITS="$$(TIMING_TREE_LIMITS)")
	$$(foreach session,$$(TIMING_TREE_FIGURES_$(1)),$$(call timing_tree_figures,$(1),$$(session))$$(timing_newline))
	@python3 scripts/measure_summary.py --out $(TIMING_MEASURE_DIR)/clock_tree_$(1).txt $(TIMING_WORK)/clock_tree/$(1).txt \
	  $$(foreach session,$$(TIMING_TREE_FIGURES_$(1)),$(TIMING_WORK)/clock_tree/$(1)_$$(subst :,_,$$(subst *,all,$$(session))).txt)
endef
$(eval $(call timing_tree_check,mhfe_host,host))
$(eval $(call timing_tree_check,mhfe_top,top))

# ----------------------------------------------------------------------------
# Crossing skew
# ----------------------------------------------------------------------------

# The buses come from the crossings listed for sign-off. The top's run is
# flat and holds each copy of the partition's buses beside its own.
TIMING_BUS_CONFIG_mhfe_host ?= --toml signoff/mhfe_host.toml
TIMING_BUS_CONFIG_mhfe_top  ?= --toml signoff/mhfe_top.toml --partition signoff/mhfe_host.toml

TIMING_CROSSING_ENV_mhfe_host = MEASURE_BUSES=$(TIMING_WORK)/crossing_skew/mhfe_host_buses.tcl \
  MEASURE_DELAY_LIMIT_PS=$(TIMING_DELAY_LIMIT_PS) MEASURE_SKEW_LIMIT_PS=$(TIMING_SKEW_LIMIT_PS)
TIMING_CROSSING_ENV_mhfe_top  = MEASURE_BUSES=$(TIMING_WORK)/crossing_skew/mhfe_top_buses.tcl \
  MEASURE_DELAY_LIMIT_PS=$(TIMING_DELAY_LIMIT_PS) MEASURE_SKEW_LIMIT_PS=$(TIMING_SKEW_LIMIT_PS)

# Crossing mode and corner
TIMING_CROSSING_MODE   := func
TIMING_CROSSING_CORNER := SS

# timing_crossing_check DESIGN, SHORT
define timing_crossing_check
measure-crossing-skew-$(2): PNR_THREADS = $(TIMING_THREADS)
measure-crossing-skew-$(2):
	$$(call timing_views_or_fail,crossing_skew,$(1))
	@mkdir -p $(TIMING_WORK)/crossing_skew
	@python3 scripts/crossing_buses.py $$(TIMING_BUS_CONFIG_$(1)) --out $(TIMING_WORK)/crossing_skew/$(1)_buses.tcl \
	  || { echo "FAIL bus list not written" > $(TIMING_MEASURE_DIR)/crossing_skew_$(1).txt; exit 1; }
	$$(call timing_session,$(1),flow/measure/crossing_skew.tcl,$(TIMING_CROSSING_MODE),$(TIMING_CROSSING_CORNER),$(TIMING_WORK)/crossing_skew/$(1).txt,$$(TIMING_CROSSING_ENV_$(1)))
	@python3 scripts/measure_summary.py --out $(TIMING_MEASURE_DIR)/crossing_skew_$(1).txt $(TIMING_WORK)/crossing_skew/$(1).txt
endef
$(eval $(call timing_crossing_check,mhfe_host,host))
$(eval $(call timing_crossing_check,mhfe_top,top))

# Crossing figures for hand-off
# They are measured again into the area checks' folder when a level's
# netlist or parasitics change. A figure over its limit still leaves the
# file, which the report shows as missed, and a check that writes no file
# stops the hand-off.
TIMING_CROSSING_INPUTS = flow/measure/load.tcl flow/measure/crossing_skew.tcl scripts/crossing_buses.py \
  constraints/mhfe_host.$(TIMING_CROSSING_MODE).sdc signoff/mhfe_host.toml signoff/mhfe_host.common.toml \
  $(TIMING_NETLIST_mhfe_host) $(TIMING_SPEF_mhfe_host_$(TIMING_CROSSING_CORNER))

$(MEASURE_DIR)/crossing_skew_mhfe_host.txt: $(TIMING_CROSSING_INPUTS)
	$(MAKE) --no-print-directory measure-crossing-skew-host TIMING_MEASURE_DIR=$(MEASURE_DIR) || test -f $@

$(MEASURE_DIR)/crossing_skew_mhfe_top.txt: $(TIMING_CROSSING_INPUTS) constraints/mhfe_top.$(TIMING_CROSSING_MODE).sdc \
  signoff/mhfe_top.toml signoff/mhfe_top.common.toml $(TIMING_NETLIST_mhfe_top) $(TIMING_SPEF_mhfe_top_$(TIMING_CROSSING_CORNER))
	$(MAKE) --no-print-directory measure-crossing-skew-top TIMING_MEASURE_DIR=$(MEASURE_DIR) || test -f $@

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Every case must fail, and its report must hold the expected line. A case
# with an edit runs on copies of the partition's netlist and SS parasitics
# changed by that sed script.
TIMING_CASES     := tests/cases/timing_cases.txt
TIMING_CASES_DIR := $(TIMING_DIR)/cases

measure-timing-cases:
	@views="$(call TIMING_VIEWS,mhfe_top)"; test -z "$$views" || $(MAKE) --no-print-directory $$views
	@mkdir -p $(TIMING_CASES_DIR)
	@sed -e '/^#/d' -e '/^ *$$/d' $(TIMING_CASES) > $(TIMING_CASES_DIR)/list.txt
	@failed=0; \
	while IFS='|' read -r name target edit options expected; do \
	  name=$$(echo $$name); target=$$(echo $$target); edit=$$(echo $$edit); \
	  expected=$$(echo "$$expected" | sed -e 's/^ *//' -e 's/ *$$//'); \
	  check=$$(echo $$target | sed -e 's/^measure-//' -e 's/-host$$/_mhfe_host/' -e 's/-top$$/_mhfe_top/' -e 's/-/_/g'); \
	  case=$(TIMING_CASES_DIR)/$$name; rm -rf $$case; mkdir -p $$case; \
	  if test -n "$$edit"; then \
	    sed -f tests/cases/$$edit $(TIMING_NETLIST_mhfe_host) > $$case/mhfe_host.v; \
	    sed -f tests/cases/$$edit $(TIMING_SPEF_mhfe_host_SS) > $$case/mhfe_host.spef; \
	    options="$$options TIMING_NETLIST_mhfe_host=$$case/mhfe_host.v TIMING_SPEF_mhfe_host_SS=$$case/mhfe_host.spef"; \
	  fi; \
	  if eval $(MAKE) --no-print-directory $$target TIMING_MEASURE_DIR=$$case/measure TIMING_WORK=$$case/work \
	       $$options > $$case/make.log 2>&1; then \
	    echo "FAIL  $$name: the check passed"; failed=1; \
	  elif ! grep -qF -- "$$expected" $$case/measure/$$check.txt 2>/dev/null; then \
	    echo "FAIL  $$name: no line '$$expected' in $$case/measure/$$check.txt"; failed=1; \
	  else \
	    echo "fails as expected  $$name: $$(grep -F -- "$$expected" $$case/measure/$$check.txt | head -1 | cut -c1-150)"; \
	  fi; \
	done < $(TIMING_CASES_DIR)/list.txt; \
	exit $$failed
