# ============================================================================
# flow.mk  Floorplan, pins, grid, scan and placement stages
# ============================================================================

include tools/pnr.mk

FLOW_HOME   ?= /opt/orfs/flow
PNR_DIR     := $(BUILD)/pnr
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/checks.tcl
IMAGE_RUN   := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: floorplan-host place-host placed-host abstract-host image-host check-floorplan-host check-placed-host
.PHONY: image-routed routed-host routed-top floorplan-top place-top placed-top image-top check-placed-top check-floorplan-cases pnr

# ----------------------------------------------------------------------------
# Stage template
# ----------------------------------------------------------------------------

# Stages in order; each reads the database of the one before it
STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_pdn 6_scan 7_global 8_stitch 9_placed \
          10_cts 11_groute 12_shift 13_route 14_eco 15_eco_shift final

script_of = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
stage_tcl_1_floorplan    := floorplan
stage_tcl_2_macros       := macros
stage_tcl_3_pins         := pins
stage_tcl_4_taps         := taps
stage_tcl_5_pdn          := pdn
stage_tcl_6_scan         := scan_swap
stage_tcl_7_global       := global_place
stage_tcl_8_stitch       := scan_stitch
stage_tcl_9_placed       := place
stage_tcl_10_cts         := cts
stage_tcl_11_groute      := groute
stage_tcl_12_shift       := shift_hold
stage_tcl_13_route       := route
stage_tcl_14_eco         := eco
stage_tcl_15_eco_shift   := eco
stage_tcl_final          := final

# Stages that call the router's own commands read them from its hooks, and
# stages that source shared scripts count them among their inputs
stage_hooks_14_eco       := $(PNR_HOOKS) flow/clock_taps.tcl
stage_hooks_15_eco_shift := $(PNR_HOOKS)

# Scripts that a stage sources besides its own
stage_hooks_9_placed     := flow/reset_trunks.tcl
stage_hooks_10_cts       := flow/clock_taps.tcl

# level_rules DESIGN, LEVEL, NETLIST, SDC, EXTRA_INPUTS
define level_rules
$(1)_RESULTS := $(PNR_DIR)/$(1)
$(1)_ENV     := FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(2) FLOW_RESULTS=$(PNR_DIR)/$(1) \
                FLOW_NETLIST=$(3) FLOW_SDC=$(4) FLOW_SHIFT_SDC=$(subst .func.,.shift.,$(4)) \
                FLOW_PNR_HOOKS=$(PNR_HOOKS)
$(1)_INPUTS  := $(FLOW_COMMON) flow/$(2)/settings.tcl pins/$(1).pins $(3) $(4) $(subst .func.,.shift.,$(4)) $(5) \
                $(LIBERTY_COPIES)

$(PNR_DIR)/$(1)/1_floorplan.sha256: $(3) $(4) $(5) $(LIBERTY_COPIES) FORCE
	$$(call stamp,$$($(1)_INPUTS) $$(call script_of,$(2),floorplan),$(1) floorplan)

$(PNR_DIR)/$(1)/%.odb: $(PNR_DIR)/$(1)/%.sha256
	$$($(1)_ENV) FLOW_STAGE=$$* $(PNR_RUN) $$(call script_of,$(2),$$(stage_tcl_$$*)) > $(PNR_DIR)/$(1)/$$*.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1)/$$*.log; exit 1; }
	@grep -h '^check:\|^pins:\|^scan: [0-9e]\|^floorplan:\|^cts:\|^eco:\|^worst slack\|^SS \|^TT \|^FF ' $(PNR_DIR)/$(1)/$$*.log || true
endef

# stage_stamp DESIGN, LEVEL, STAGE, PREVIOUS
define stage_stamp
$(PNR_DIR)/$(1)/$(3).sha256: $(PNR_DIR)/$(1)/$(4).odb FORCE
	$$(call stamp,$$($(1)_INPUTS) $$(call script_of,$(2),$$(stage_tcl_$(3))) $$(stage_hooks_$(3)) $(PNR_DIR)/$(1)/$(4).odb,$(1) $(3))
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

HOST_NETLIST ?= $(BUILD)/synth/mhfe_host/synth.v
HOST_SDC     ?= constraints/mhfe_host.func.sdc
HOST_R       := $(PNR_DIR)/mhfe_host

$(eval $(call level_rules,mhfe_host,host,$(HOST_NETLIST),$(HOST_SDC),))
$(foreach pair,2_macros:1_floorplan 3_pins:2_macros 4_taps:3_pins 5_pdn:4_taps 6_scan:5_pdn \
  7_global:6_scan 8_stitch:7_global 9_placed:8_stitch 10_cts:9_placed 11_groute:10_cts \
  12_shift:11_groute 13_route:12_shift 14_eco:13_route 15_eco_shift:14_eco final:15_eco_shift, \
  $(eval $(call stage_stamp,mhfe_host,host,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

floorplan-host: $(HOST_R)/5_pdn.odb
place-host:     $(HOST_R)/8_stitch.odb
placed-host:    $(HOST_R)/placed_summary_SS.txt
routed-host:    $(HOST_R)/final.odb

$(HOST_R)/placed_summary_SS.txt: $(HOST_R)/9_placed.odb flow/report.tcl
	$(mhfe_host_ENV) FLOW_CORNER=SS $(PNR_RUN) flow/report.tcl > $(HOST_R)/report_SS.log 2>&1 \
	  || { tail -20 $(HOST_R)/report_SS.log; exit 1; }
	cat $@

# Abstract: one session a mode and corner, from the routed database. The
# functional views are mhfe_host_CORNER.lib, the shift mode's
# mhfe_host_shift_CORNER.lib, which the top reads in its shift sessions.
HOST_ABSTRACT := $(HOST_R)/abstract
ABSTRACT_CORNERS := SS TT FF
ABSTRACT_VIEWS   := $(ABSTRACT_CORNERS:%=mhfe_host_%.lib) $(ABSTRACT_CORNERS:%=mhfe_host_shift_%.lib)
abstract-host: $(ABSTRACT_VIEWS:%=$(HOST_ABSTRACT)/%)

# abstract_rules FOLDER, ENV: the partition's views in FOLDER/abstract. A
# shift view must keep a setup and a hold check at each of the 8 scan inputs.
define abstract_rules
$(1)/abstract/mhfe_host_%.lib: $(1)/final.odb flow/abstract.tcl
	@mkdir -p $$(@D)
	$$($(2)) FLOW_CORNER=$$* $$(PNR_RUN) flow/abstract.tcl > $(1)/abstract/abstract_$$*.log 2>&1 \
	  || { tail -20 $(1)/abstract/abstract_$$*.log; exit 1; }

$(1)/abstract/mhfe_host_shift_%.lib: $(1)/final.odb flow/abstract.tcl $(SCAN_VIEW_CHECK)
	@mkdir -p $$(@D)
	$$($(2)) FLOW_MODE=shift FLOW_CORNER=$$* $$(PNR_RUN) flow/abstract.tcl > $(1)/abstract/abstract_shift_$$*.log 2>&1 \
	  || { tail -20 $(1)/abstract/abstract_shift_$$*.log; exit 1; }
	$$(call check_scan_view,$$@,mhfe_host) || { rm -f $$@; exit 1; }

$(1)/abstract/mhfe_host.lef: $(1)/abstract/mhfe_host_SS.lib
endef

# check_scan_view LIB, DESIGN: setup and hold at every scan input of a shift view
SCAN_VIEW_CHECK := scripts/check_scan_views.py
SCAN_INPUTS_mhfe_host := 8
SCAN_INPUTS_mhfe_top  := 40
check_scan_view = python3 $(SCAN_VIEW_CHECK) $(1) --cell $(2) --pins 'scan_in*' --count $(SCAN_INPUTS_$(2))

$(eval $(call abstract_rules,$(HOST_R),mhfe_host_ENV))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_NETLIST ?= $(BUILD)/synth/mhfe_top/synth.v
TOP_SDC     ?= constraints/mhfe_top.func.sdc
TOP_R       := $(PNR_DIR)/mhfe_top

$(eval $(call level_rules,mhfe_top,top,$(TOP_NETLIST),$(TOP_SDC),$(HOST_ABSTRACT)/mhfe_host.lef $(ABSTRACT_VIEWS:%=$(HOST_ABSTRACT)/%)))
$(foreach pair,2_macros:1_floorplan 3_pins:2_macros 4_taps:3_pins 5_pdn:4_taps 6_scan:5_pdn \
  7_global:6_scan 8_stitch:7_global 9_placed:8_stitch 10_cts:9_placed 11_groute:10_cts \
  12_shift:11_groute 13_route:12_shift 14_eco:13_route 15_eco_shift:14_eco final:15_eco_shift, \
  $(eval $(call stage_stamp,mhfe_top,top,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

floorplan-top: $(TOP_R)/5_pdn.odb
place-top:     $(TOP_R)/8_stitch.odb
placed-top:    $(TOP_R)/placed_summary_SS.txt
routed-top:    $(TOP_R)/final.odb

$(TOP_R)/placed_summary_SS.txt: $(TOP_R)/9_placed.odb flow/report.tcl
	$(mhfe_top_ENV) FLOW_CORNER=SS $(PNR_RUN) flow/report.tcl > $(TOP_R)/report_SS.log 2>&1 \
	  || { tail -20 $(TOP_R)/report_SS.log; exit 1; }
	cat $@

# ----------------------------------------------------------------------------
# Routed timing by mode and corner
# ----------------------------------------------------------------------------

# Each session reads one corner and sources the constraints on the extracted
# wires, as the sign-off timer does
SLACK_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
.PHONY: slack-host slack-top

# slack_rule DESIGN
define slack_rule
$(PNR_DIR)/$(1)/slack/%.txt: PNR_THREADS = 2
$(PNR_DIR)/$(1)/slack/%.txt: $(PNR_DIR)/$(1)/final.odb flow/slack.tcl
	@mkdir -p $$(@D)
	$$($(1)_ENV) FLOW_MODE=$$(word 1,$$(subst _, ,$$*)) FLOW_CORNER=$$(word 2,$$(subst _, ,$$*)) FLOW_SLACK_OUT=$$@ \
	  $$(PNR_RUN) flow/slack.tcl > $$(@:.txt=.log) 2>&1 || { rm -f $$@; tail -20 $$(@:.txt=.log); exit 1; }
endef
$(eval $(call slack_rule,mhfe_host))
$(eval $(call slack_rule,mhfe_top))
slack-host: $(SLACK_SESSIONS:%=$(HOST_R)/slack/%.txt)
slack-top:  $(SLACK_SESSIONS:%=$(TOP_R)/slack/%.txt)

# ----------------------------------------------------------------------------
# Pictures and floorplan checks
# ----------------------------------------------------------------------------

# image_rule DESIGN, LEVEL
# The picture is drawn at 4000 pixels, where the cells still show, and
# scaled down to 1600
define image_rule
doc/images/$(1)_placed.png: $(PNR_DIR)/$(1)/9_placed.odb flow/image.tcl
	@mkdir -p $$(@D)
	FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(2) FLOW_RESULTS=$(PNR_DIR)/$(1) FLOW_DEF=$(PNR_DIR)/$(1)/9_placed.def \
	  FLOW_IMAGE=$(abspath $(PNR_DIR)/$(1))/placed_full.png FLOW_IMAGE_WIDTH=4000 \
	  $(IMAGE_RUN) flow/image.tcl > $(PNR_DIR)/$(1)/image.log 2>&1 || { tail -20 $(PNR_DIR)/$(1)/image.log; exit 1; }
	magick $(PNR_DIR)/$(1)/placed_full.png -resize 1600x -colors 64 \
	  -set comment 'Generated by make image-$(2) from flow/image.tcl' $$@
	test -s $$@
endef
# grid_image_rule DESIGN, LEVEL: the power grid with its macros
define grid_image_rule
doc/images/$(1)_grid.png: $(PNR_DIR)/$(1)/5_pdn.odb flow/image.tcl
	@mkdir -p $$(@D)
	FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(2) FLOW_RESULTS=$(PNR_DIR)/$(1) FLOW_DEF=$(PNR_DIR)/$(1)/5_pdn.def \
	  FLOW_IMAGE=$(abspath $(PNR_DIR)/$(1))/grid_full.png FLOW_IMAGE_WIDTH=4000 FLOW_IMAGE_SUPPLY=1 \
	  $(IMAGE_RUN) flow/image.tcl > $(PNR_DIR)/$(1)/grid_image.log 2>&1 || { tail -20 $(PNR_DIR)/$(1)/grid_image.log; exit 1; }
	magick $(PNR_DIR)/$(1)/grid_full.png -resize 1600x -colors 64 \
	  -set comment 'Generated by make image-$(2) from flow/image.tcl' $$@
	test -s $$@
endef

# routed_image_rule DESIGN, LEVEL: the routed layout, wires included
define routed_image_rule
doc/images/$(1)_routed.png: $(PNR_DIR)/$(1)/final.odb flow/image.tcl
	@mkdir -p $$(@D)
	FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(2) FLOW_RESULTS=$(PNR_DIR)/$(1) FLOW_DEF=$(PNR_DIR)/$(1)/final.def \
	  FLOW_IMAGE=$(abspath $(PNR_DIR)/$(1))/routed_full.png FLOW_IMAGE_WIDTH=4000 \
	  $(IMAGE_RUN) flow/image.tcl > $(PNR_DIR)/$(1)/routed_image.log 2>&1 || { tail -20 $(PNR_DIR)/$(1)/routed_image.log; exit 1; }
	magick $(PNR_DIR)/$(1)/routed_full.png -resize 1600x -colors 64 \
	  -set comment 'Generated by make image-routed from flow/image.tcl' $$@
	test -s $$@
endef

$(eval $(call routed_image_rule,mhfe_host,host))
$(eval $(call routed_image_rule,mhfe_top,top))
image-routed: doc/images/mhfe_host_routed.png doc/images/mhfe_top_routed.png

$(eval $(call image_rule,mhfe_host,host))
$(eval $(call image_rule,mhfe_top,top))
$(eval $(call grid_image_rule,mhfe_host,host))
$(eval $(call grid_image_rule,mhfe_top,top))
image-host: doc/images/mhfe_host_placed.png doc/images/mhfe_host_grid.png
image-top:  doc/images/mhfe_top_placed.png doc/images/mhfe_top_grid.png

# The CI flow checks its stitched database, before legalization; the
# placed databases are checked with their cells legalized
check-floorplan-host: $(HOST_R)/8_stitch.odb
	python3 tests/check_floorplan.py --level host --def $(HOST_R)/8_stitch.def
check-placed-host: $(HOST_R)/9_placed.odb
	python3 tests/check_floorplan.py --level host --def $(HOST_R)/9_placed.def --legal
check-placed-top: $(TOP_R)/9_placed.odb
	python3 tests/check_floorplan.py --level top --def $(TOP_R)/9_placed.def --legal

pnr: placed-host abstract-host placed-top image-host image-top

# Sign-off's early run takes the placed partition
EARLY_mhfe_host := $(HOST_R)/8_stitch.def

# The scan-view check must pass a view whose scan inputs are checked, and
# fail one with a setup check alone or a check without a table, a count that
# differs, a missing cell and a missing file
.PHONY: check-scan-view-cases
SCAN_VIEW_CASES := $(BUILD)/cases/scan_views
check-scan-view-cases: $(SCAN_VIEW_CHECK)
	@mkdir -p $(SCAN_VIEW_CASES)
	python3 $(SCAN_VIEW_CHECK) tests/cases/scan_view_checked.lib --cell scan_block --pins 'scan_in*' --count 2
	! python3 $(SCAN_VIEW_CHECK) tests/cases/scan_view_unchecked.lib --cell scan_block --pins 'scan_in*' --count 2 \
	  2> $(SCAN_VIEW_CASES)/unchecked.log
	grep -q 'FAIL 2 of 2 pins without setup and hold checks: scan_in\[0\] (no hold check), scan_in\[1\] (no hold check)' \
	  $(SCAN_VIEW_CASES)/unchecked.log
	! python3 $(SCAN_VIEW_CHECK) tests/cases/scan_view_checked.lib --cell scan_block --pins 'scan_in*' --count 3 \
	  2> $(SCAN_VIEW_CASES)/count.log
	grep -q '2 pins match scan_in\*, 3 expected' $(SCAN_VIEW_CASES)/count.log
	! python3 $(SCAN_VIEW_CHECK) tests/cases/scan_view_checked.lib --cell other_block --pins 'scan_in*' --count 2 \
	  2> $(SCAN_VIEW_CASES)/cell.log
	grep -q 'holds no cell other_block' $(SCAN_VIEW_CASES)/cell.log
	! python3 $(SCAN_VIEW_CHECK) $(SCAN_VIEW_CASES)/absent.lib --cell scan_block --pins 'scan_in*' --count 2 \
	  2> $(SCAN_VIEW_CASES)/absent.log
	grep -q 'FAIL missing input .*absent.lib' $(SCAN_VIEW_CASES)/absent.log

# The check must fail on each bad case
check-floorplan-cases: $(HOST_R)/8_stitch.odb
	! python3 tests/check_floorplan.py --level host --def $(HOST_R)/8_stitch.def \
	  --settings tests/cases/floorplan_bad_layers.tcl > $(HOST_R)/case_layers.log
	grep -q '^fault: layers' $(HOST_R)/case_layers.log
	! python3 tests/check_floorplan.py --level host --def tests/cases/floorplan_bad_macro.def \
	  --legal > $(HOST_R)/case_macro.log
	grep -q 'in S, not N or FN' $(HOST_R)/case_macro.log
