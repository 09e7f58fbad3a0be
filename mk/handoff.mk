# ============================================================================
# handoff.mk  GDS merge, hand-off views and the whole sign-off
# ============================================================================

PYTHON_EXE     ?= python3
HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_HOST   := $(BUILD)/pnr/mhfe_host
HANDOFF_TOP    := $(BUILD)/pnr/mhfe_top

.PHONY: gds-host gds-top handoff-host handoff-top handoff-host-eco handoff-host-eco-reset handoff signoff
.PHONY: check-gds-cases check-views-cases

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------

KLAYOUT_TECH   := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS       := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_INPUTS     := flow/stream_gds.py flow/settings.tcl $(KLAYOUT_TECH) $(CELL_GDS)

# Macros without kit layouts
EMPTY_MACROS   := fakeram* fakeregfile*

STREAM_GDS     = $(PYTHON_EXE) flow/stream_gds.py --tech $(KLAYOUT_TECH) $(EMPTY_MACROS:%=--empty '%')

# stream_gds LEVEL, RESULTS, BLOCK_GDS: final.gds from the level's final.def
define stream_gds
	$(STREAM_GDS) --level $(1) --def $(2)/final.def $(CELL_GDS:%=--gds %) $(3) --out $(2)/final.gds \
	  > $(2)/final_gds.log 2>&1 || { grep -v '^Warning' $(2)/final_gds.log | tail -20; exit 1; }
	@grep '^gds:' $(2)/final_gds.log
endef

gds-host: $(HANDOFF_HOST)/final.gds
gds-top:  $(HANDOFF_TOP)/final.gds

$(HANDOFF_HOST)/final.gds: $(HANDOFF_HOST)/final.odb $(GDS_INPUTS) flow/host/settings.tcl
	$(call stream_gds,host,$(HANDOFF_HOST),)

# Top GDS with the partition
$(HANDOFF_TOP)/final.gds: $(HANDOFF_TOP)/final.odb $(HANDOFF_HOST)/final.gds $(GDS_INPUTS) flow/top/settings.tcl
	$(call stream_gds,top,$(HANDOFF_TOP),--gds $(HANDOFF_HOST)/final.gds)

# Each case must fail with its own message: a cell library left out, a
# missing input, and a DEF whose via definitions are renamed, so that
# every via it places is lost. The cases take the placed partition as it
# stands, without remaking it.
GDS_CASES      := $(HANDOFF_DIR)/cases
GDS_CASE_DEF   := $(HANDOFF_HOST)/9_placed.def

check-gds-cases:
	@test -f $(GDS_CASE_DEF) || { echo "gds cases: no placed partition $(GDS_CASE_DEF)"; exit 1; }
	@mkdir -p $(GDS_CASES)
	sed -e '/^VIAS /,/^END VIAS/s/^\( *- \)/\1lost_/' $(GDS_CASE_DEF) > $(GDS_CASES)/lost_vias.def
	! $(STREAM_GDS) --level host --def $(GDS_CASE_DEF) $(addprefix --gds ,$(filter-out %_SL_220121a.gds,$(CELL_GDS))) \
	  --out $(GDS_CASES)/library.gds > $(GDS_CASES)/library.log 2>&1
	grep '^gds: FAIL [0-9]* cells have no layout: .*_ASAP7_75t_SL' $(GDS_CASES)/library.log
	! $(STREAM_GDS) --level host --def $(GDS_CASE_DEF) $(CELL_GDS:%=--gds %) --gds $(GDS_CASES)/absent.gds \
	  --out $(GDS_CASES)/missing.gds > $(GDS_CASES)/missing.log 2>&1
	grep '^gds: FAIL missing input .*absent.gds' $(GDS_CASES)/missing.log
	! $(STREAM_GDS) --level host --def $(GDS_CASES)/lost_vias.def $(CELL_GDS:%=--gds %) \
	  --out $(GDS_CASES)/lost_vias.gds > $(GDS_CASES)/lost_vias.log 2>&1
	grep '^gds: FAIL no via cut shapes' $(GDS_CASES)/lost_vias.log
	grep '^gds: FAIL [0-9]* via names of the DEF are defined nowhere' $(GDS_CASES)/lost_vias.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_REPORT  := scripts/handoff_report.py

# handoff_report DESIGN, HOLD_FIGURES, CROSSING_FIGURES, REPORT
handoff_report = python3 $(HANDOFF_REPORT) --design $(1) --hold $(2) --crossing $(3) \
  --mode $(TIMING_CROSSING_MODE) --corner $(TIMING_CROSSING_CORNER) \
  --delay-limit $(TIMING_DELAY_LIMIT_PS) --skew-limit $(TIMING_SKEW_LIMIT_PS) --out $(4)

# handoff_rules DESIGN, LEVEL, RESULTS, ABSTRACT, FOLDER, REPORT, CROSSINGS
# Views of one level go into build/handoff/FOLDER, with the sessions' logs
# in its logs folder. The report takes its crossing figures from the
# folder CROSSINGS, the measurements' folder unless given. Each mode's
# Liberty views, DESIGN_CORNER.lib and DESIGN_shift_CORNER.lib, read that
# mode's copied constraints, so that each copy is known to read on the
# routed layout.
define handoff_rules
$(5)_FILES := $$(addprefix $(HANDOFF_DIR)/$(5)/$(1),.gds .v .pins $(HANDOFF_MODES:%=.%.sdc) \
              $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_shift_%.lib) \
              $(if $(4),.lef) $(if $(6),.hold_skew_report.rst))

$(HANDOFF_DIR)/$(5)/$(1).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(5)/$(1).v: $(3)/final.odb
	@mkdir -p $$(@D)
	cp $(3)/final.v $$@

$(HANDOFF_DIR)/$(5)/$(1)_%.spef: $(3)/final.odb
	@mkdir -p $$(@D)
	cp $(3)/final_$$*.spef $$@

$(HANDOFF_DIR)/$(5)/$(1).pins: pins/$(1).pins
	@mkdir -p $$(@D)
	cp $$< $$@

# Reference registers are chosen at the slow corner
$(HANDOFF_DIR)/$(5)/$(1).%.sdc: constraints/$(1).%.sdc $(3)/final.odb flow/views.tcl
	@rm -f $$@
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) FLOW_RESULTS=$(3) FLOW_VIEWS=$(HANDOFF_DIR)/$(5) FLOW_VIEW=constraints FLOW_CORNER=SS FLOW_SDC=$$< \
	  FLOW_SPEF=$(3)/final_SS.spef $(PNR_RUN) flow/views.tcl > $$(@D)/logs/constraints_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/logs/constraints_$$*.log; exit 1; }
	@grep '^views:' $$(@D)/logs/constraints_$$*.log

# A failed session leaves no view of an earlier run behind
$(HANDOFF_DIR)/$(5)/$(1)_%.lib: $(HANDOFF_DIR)/$(5)/$(1).func.sdc $(3)/final.odb flow/views.tcl
	@rm -f $$@ $(if $(4),$$(if $$(filter SS,$$*),$$(@D)/$(1).lef))
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) FLOW_RESULTS=$(3) FLOW_VIEWS=$(HANDOFF_DIR)/$(5) FLOW_VIEW=liberty FLOW_CORNER=$$* FLOW_SDC=$$< \
	  FLOW_SPEF=$(3)/final_$$*.spef $(if $(4),$$(if $$(filter SS,$$*),FLOW_ABSTRACT=1)) \
	  $(PNR_RUN) flow/views.tcl > $$(@D)/logs/liberty_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/logs/liberty_$$*.log; exit 1; }
	@grep '^views:' $$(@D)/logs/liberty_$$*.log

# Shift-mode views, from the copied shift constraints, each of which must keep
# a setup and a hold check at every scan input
$(HANDOFF_DIR)/$(5)/$(1)_shift_%.lib: $(HANDOFF_DIR)/$(5)/$(1).shift.sdc $(3)/final.odb flow/views.tcl $(SCAN_VIEW_CHECK)
	@rm -f $$@
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) FLOW_RESULTS=$(3) FLOW_VIEWS=$(HANDOFF_DIR)/$(5) FLOW_VIEW=liberty FLOW_MODE=shift FLOW_CORNER=$$* \
	  FLOW_SDC=$$< FLOW_SPEF=$(3)/final_$$*.spef $(PNR_RUN) flow/views.tcl > $$(@D)/logs/liberty_shift_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/logs/liberty_shift_$$*.log; exit 1; }
	@grep '^views:' $$(@D)/logs/liberty_shift_$$*.log
	$$(call check_scan_view,$$@,$(1)) || { rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(5)/$(1).lef: $(HANDOFF_DIR)/$(5)/$(1)_SS.lib

# Hold and skew report
$(HANDOFF_DIR)/$(5)/$(1).hold_skew_report.rst: $(MEASURE_DIR)/hold_buffers_$(1).txt \
  $(or $(7),$(MEASURE_DIR))/crossing_skew_$(1).txt $(HANDOFF_REPORT)
	$$(call handoff_report,$(1),$$(word 1,$$^),$$(word 2,$$^),$$@)

# Checksums of the hand-off
$(HANDOFF_DIR)/$(5)/$(1).sha256: $$($(5)_FILES)
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F)
	cat $$@
endef

$(eval $(call handoff_rules,mhfe_host,host,$(HANDOFF_HOST),abstract,mhfe_host,report))

# The top that the chip receives carries release 1.2's partition: its own
# routed layout with the partition's views, abstract and layout swapped
# (top_eco.mk). Its crossing figures come from the flat run with that
# partition; its hold buffers are the top's own, which the swap leaves as
# they are.
HANDOFF_TOP_ECO := $(BUILD)/top_eco/pnr/mhfe_top
$(eval $(call handoff_rules,mhfe_top,top,$(HANDOFF_TOP_ECO),,mhfe_top,report,$(BUILD)/top_eco/measure))

# The partition with the stopped-host ECO, in a folder of its own. Its
# hold-buffer and crossing report is not written, since the project's
# measurements run on the partition before the ECO.
$(eval $(call handoff_rules,mhfe_host,host,$(BUILD)/eco/pnr/mhfe_host,abstract,mhfe_host_eco,))

# Release 1.2's partition, with both ECOs, in a folder of its own
$(eval $(call handoff_rules,mhfe_host,host,$(BUILD)/eco_reset/pnr/mhfe_host,abstract,mhfe_host_eco_reset,))

handoff-host: $(HANDOFF_DIR)/mhfe_host/mhfe_host.sha256
handoff-top:  $(HANDOFF_DIR)/mhfe_top/mhfe_top.sha256
handoff: handoff-host handoff-host-eco-reset handoff-top
handoff-host-eco: $(HANDOFF_DIR)/mhfe_host_eco/mhfe_host.sha256
handoff-host-eco-reset: $(HANDOFF_DIR)/mhfe_host_eco_reset/mhfe_host.sha256

# The views must fail on a SPEF that lacks one connected net. The case
# takes the routed partition as it stands, without remaking it. The report
# must fail, and leave no report, on a crossing figure that it cannot read
# and on a missing figures file.
VIEW_CASES     := $(HANDOFF_DIR)/cases/views
REPORT_CASE    := $(VIEW_CASES)/report.rst

check-views-cases: $(MEASURE_DIR)/hold_buffers_mhfe_host.txt $(MEASURE_DIR)/crossing_skew_mhfe_host.txt
	@test -f $(HANDOFF_HOST)/final.odb -a -f $(HANDOFF_HOST)/final_SS.spef \
	  || { echo "view cases: no routed partition in $(HANDOFF_HOST)"; exit 1; }
	@mkdir -p $(VIEW_CASES)
	awk '/^\*D_NET/ && !done { held = $$0 "\n"; inside = 1; pins = 0; next } \
	  inside { held = held $$0 "\n"; if ($$1 == "*I" || $$1 == "*P") pins++; \
	    if ($$1 == "*END") { inside = 0; if (pins >= 2) done = 1; else printf "%s", held }; next } \
	  { print }' $(HANDOFF_HOST)/final_SS.spef > $(VIEW_CASES)/lost_net.spef
	! $(mhfe_host_ENV) FLOW_VIEWS=$(VIEW_CASES) FLOW_VIEW=constraints FLOW_CORNER=SS \
	  FLOW_SDC=constraints/mhfe_host.func.sdc FLOW_SPEF=$(VIEW_CASES)/lost_net.spef \
	  $(PNR_RUN) flow/views.tcl > $(VIEW_CASES)/lost_net.log 2>&1
	grep 'views: .* has no parasitics for 1 drivers' $(VIEW_CASES)/lost_net.log
	sed -f tests/cases/handoff_unit_suffix.sed $(word 2,$^) > $(VIEW_CASES)/unit_suffix.txt
	echo stale > $(REPORT_CASE)
	! $(call handoff_report,mhfe_host,$(word 1,$^),$(VIEW_CASES)/unit_suffix.txt,$(REPORT_CASE)) \
	  2> $(VIEW_CASES)/unit_suffix.log
	grep 'report: FAIL .*unit_suffix.txt:[0-9]*: line not read: FIGURE u_tx_fifo.commit_gray_skew_ps' \
	  $(VIEW_CASES)/unit_suffix.log
	test ! -e $(REPORT_CASE)
	echo stale > $(REPORT_CASE)
	! $(call handoff_report,mhfe_host,$(VIEW_CASES)/absent.txt,$(word 2,$^),$(REPORT_CASE)) 2> $(VIEW_CASES)/absent.log
	grep 'report: FAIL missing input .*absent.txt' $(VIEW_CASES)/absent.log
	test ! -e $(REPORT_CASE)

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Each level is signed off alone, because a run takes tens of minutes and up
# to 36 GB. The partition's sign-off runs beside the top's layout and the
# measured checks beside the top's sign-off, and a step whose build failed
# is skipped and counts as failed. A dry run (make -n) keeps its logs apart,
# so that the last sign-off's table stays in place.
SIGNOFF_LOGS       = $(HANDOFF_DIR)/signoff$(if $(findstring n,$(firstword -$(MAKEFLAGS))),_dry_run)
SIGNOFF_TABLE      = $(SIGNOFF_LOGS)/summary.txt
SIGNOFF_CORES     ?= 4
SIGNOFF_TOP_CORES ?= 6
BUILD_HOST        := gds-host handoff-host
BUILD_ALL         := gds-host handoff-host gds-top

.PHONY: signoff-step-host signoff-step-gds-top signoff-step-top signoff-step-measures check-verdict-cases
.PHONY: signoff-step-host-eco signoff-step-host-eco-reset signoff-step-top-eco signoff-step-measures-top-eco timing-table

# signoff_step NAME, NEEDS, COMMAND, VERDICT: runs COMMAND once every step
# in NEEDS has passed. It passes on exit 0 and, if given, a VERDICT that
# exits 0; a VERDICT that exits 3 leaves the step open.
define signoff_step
	@for need in $(2); do \
	  grep -q "^$$need  *pass " $(SIGNOFF_TABLE) || { \
	    printf '%-30s %-7s %6s  needs %s\n' $(1) skipped - $$need >> $(SIGNOFF_TABLE); exit 0; }; \
	done; \
	echo "signoff: $(1): $(3)"; \
	start=$$(date +%s); \
	{ $(3); echo $$? > $(SIGNOFF_LOGS)/$(1).status; } 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
	status=$$(cat $(SIGNOFF_LOGS)/$(1).status); \
	result=FAIL; \
	if [ "$$status" = 0 ]; then \
	  verdict=0; $(if $(4),$(4) > $(SIGNOFF_LOGS)/$(1).verdict; verdict=$$?; cat $(SIGNOFF_LOGS)/$(1).verdict | tee -a $(SIGNOFF_LOGS)/$(1).log;) \
	  case $$verdict in 0) result=pass ;; 3) result=open ;; esac; \
	fi; \
	printf '%-30s %-7s %6d  %s\n' $(1) $$result $$(( $$(date +%s) - start )) $(SIGNOFF_LOGS)/$(1).log >> $(SIGNOFF_TABLE)

endef

# signoff_verdict NAME: PASS, or OPEN only on the command's own items
signoff_verdict = python3 scripts/signoff_verdict.py $(BUILD)/signoff/$(1)/report.json

# A check of the partition alone needs only its build
measure_needs = $(if $(filter %-host,$(1)),$(BUILD_HOST),$(BUILD_ALL))

signoff:
	+@rm -rf $(SIGNOFF_LOGS)
	+@mkdir -p $(SIGNOFF_LOGS)
	+@printf '%-30s %-7s %6s  %s\n' step result seconds log > $(SIGNOFF_TABLE)
	$(call signoff_step,gds-host,,$(MAKE) --no-print-directory gds-host)
	$(call signoff_step,handoff-host,gds-host,$(MAKE) --no-print-directory handoff-host)
	$(call signoff_step,eco-layouts,handoff-host,$(MAKE) --no-print-directory -j 3 gds-host-eco gds-host-eco-reset eco-reset-views $(TOP_ECO_JSON))
	+@$(MAKE) --no-print-directory -j 4 signoff-step-host signoff-step-gds-top signoff-step-host-eco signoff-step-host-eco-reset
	+@$(MAKE) --no-print-directory -j 2 signoff-step-top signoff-step-measures
	+@$(MAKE) --no-print-directory -j 2 signoff-step-top-eco signoff-step-measures-top-eco
	$(call signoff_step,handoff-host-eco-reset,eco-layouts,$(MAKE) --no-print-directory handoff-host-eco-reset)
	$(call signoff_step,handoff-top,$(BUILD_ALL) gds-top-eco measure-top-eco,$(MAKE) --no-print-directory handoff-top)
	$(call signoff_step,timing-table,$(BUILD_ALL),$(MAKE) --no-print-directory -j 6 timing-table)
	@echo
	@cat $(SIGNOFF_TABLE)
	@failed=$$(tail -n +2 $(SIGNOFF_TABLE) | awk '$$2 != "pass" && $$2 != "open"' | wc -l); \
	  opened=$$(tail -n +2 $(SIGNOFF_TABLE) | awk '$$2 == "open" { print $$1 }' | tr '\n' ' '); \
	  if [ $$failed -gt 0 ]; then \
	    echo "signoff: $$failed of $$(( $$(wc -l < $(SIGNOFF_TABLE)) - 1 )) steps failed or were skipped"; exit 1; \
	  elif [ -n "$$opened" ]; then echo "signoff: every step passed but $$opened, open only on the command's own items"; \
	  else echo "signoff: every step passed"; fi

signoff-step-host:
	$(call signoff_step,signoff-host,$(BUILD_HOST),signoff run signoff/mhfe_host.toml -j $(SIGNOFF_CORES) --record,$(call signoff_verdict,mhfe_host))

signoff-step-host-eco:
	$(call signoff_step,gds-host-eco,handoff-host,$(MAKE) --no-print-directory gds-host-eco)
	$(call signoff_step,signoff-host-eco,gds-host-eco,signoff run signoff/mhfe_host_eco.toml -j $(SIGNOFF_CORES) --record,$(call signoff_verdict,mhfe_host_eco))
	$(call signoff_step,handoff-host-eco,gds-host-eco,$(MAKE) --no-print-directory handoff-host-eco)
	$(call signoff_step,compare-eco-views,handoff-host handoff-host-eco,$(MAKE) --no-print-directory compare-views-cases compare-eco-views)

# Release 1.2's partition, both ECOs on the routed partition. Its layout,
# GDS and views are made by the step eco-layouts before the side-by-side
# steps, and its hand-off after them, so that no two make runs check the
# partition's stage stamps at once.
signoff-step-host-eco-reset:
	$(call signoff_step,signoff-host-eco-reset,eco-layouts,signoff run signoff/mhfe_host_eco_reset.toml -j $(SIGNOFF_CORES) --record,$(call signoff_verdict,mhfe_host_eco_reset))

# The top with release 1.2's partition, and the project's checks on it
signoff-step-top-eco:
	$(call signoff_step,gds-top-eco,$(BUILD_ALL) eco-layouts,$(MAKE) --no-print-directory top-eco gds-top-eco)
	$(call signoff_step,signoff-top-eco,gds-top-eco,signoff run signoff/mhfe_top_eco.toml -j $(SIGNOFF_TOP_CORES) --record,$(call signoff_verdict,mhfe_top_eco))

signoff-step-measures-top-eco:
	$(call signoff_step,measure-top-eco,$(BUILD_ALL) eco-layouts,$(MAKE) --no-print-directory measure-top-eco)

signoff-step-gds-top:
	$(call signoff_step,gds-top,handoff-host,$(MAKE) --no-print-directory gds-top)

signoff-step-top:
	$(call signoff_step,signoff-top,$(BUILD_ALL),signoff run signoff/mhfe_top.toml -j $(SIGNOFF_TOP_CORES) --record,$(call signoff_verdict,mhfe_top))

signoff-step-measures:
	$(foreach target,$(MEASURE_TARGETS),$(call signoff_step,$(target),$(call measure_needs,$(target)),$(MAKE) --no-print-directory $(target)))

# Flow against sign-off timing of each level, from the sign-off runs' own
# folders; fails on a report that is missing or unread, and on a session
# that loads other libraries than the sign-off timer
timing-table: slack-host slack-top
	python3 scripts/slack_table.py --flow $(HOST_R)/slack --signoff $(BUILD)/signoff/mhfe_host \
	  --ports 'scan_in*' > $(HOST_R)/slack/table.txt || { cat $(HOST_R)/slack/table.txt; exit 1; }
	python3 scripts/slack_table.py --flow $(TOP_R)/slack --signoff $(BUILD)/signoff/mhfe_top \
	  --ports 'scan_in*' rst_core_n rst_mgmt_n --signoff-corners shift:WC,TC,BC > $(TOP_R)/slack/table.txt || { cat $(TOP_R)/slack/table.txt; exit 1; }
	cat $(HOST_R)/slack/table.txt $(TOP_R)/slack/table.txt

# The verdict must read an open item on a row of the project's own, and a
# cut report, as failures
check-verdict-cases:
	python3 scripts/signoff_verdict.py tests/cases/verdict_open_tool.json; test $$? -eq 3
	! python3 scripts/signoff_verdict.py tests/cases/verdict_open_project.json
	! python3 scripts/signoff_verdict.py tests/cases/verdict_cut.json
	! python3 scripts/signoff_verdict.py tests/cases/verdict_absent.json
