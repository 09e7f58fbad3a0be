# ============================================================================
# stopped_host_eco.mk  Stopped-host functional ECO on the routed partition
# ============================================================================

ECO_R      := $(ECO_DIR)/pnr/mhfe_host
ECO_SYNTH  := $(ECO_DIR)/synth/mhfe_host
ECO_ENV     = $(mhfe_host_ENV) FLOW_RESULTS=$(ECO_R)

.PHONY: eco-host gds-host-eco

eco-host: $(ECO_R)/final.odb $(ECO_SYNTH)/synth.v

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The patched RTL is synthesized as the partition is, and the equivalence
# check compares the changed layout with it
$(ECO_SYNTH)/synth.v: $(ECO_DIR)/mhfe_host.json $(SDC_mhfe_host) tools/synth.tcl $(LIBERTY_COPIES)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $(@D)/files.f
	SYNTH_TOP=mhfe_host SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/files.f SYNTH_SDC=$(SDC_mhfe_host) \
	SYNTH_RESETS="$(RESETS_mhfe_host)" SYNTH_BOXES="$(BOXES_mhfe_host)" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The routed partition is copied, so that its own build stays as it is
$(ECO_R)/base.odb: $(HOST_R)/final.odb
	@mkdir -p $(@D)
	cp $(HOST_R)/final.odb $@
	cp $(HOST_R)/final.def $(ECO_R)/base.def

$(ECO_R)/eco_stopped_host.odb: $(ECO_R)/base.odb eco/stopped_host.tcl $(mhfe_host_INPUTS)
	$(ECO_ENV) $(PNR_RUN) eco/stopped_host.tcl > $(ECO_R)/eco_stopped_host.log 2>&1 \
	  || { tail -20 $(ECO_R)/eco_stopped_host.log; exit 1; }
	@grep '^eco:' $(ECO_R)/eco_stopped_host.log

$(ECO_R)/final.odb: $(ECO_R)/eco_stopped_host.odb flow/final.tcl
	$(ECO_ENV) FLOW_FROM=eco_stopped_host $(PNR_RUN) flow/final.tcl > $(ECO_R)/final.log 2>&1 \
	  || { tail -20 $(ECO_R)/final.log; exit 1; }

gds-host-eco: $(ECO_R)/final.gds $(ECO_SYNTH)/synth.v
$(ECO_R)/final.gds: $(ECO_R)/final.odb $(GDS_INPUTS) flow/host/settings.tcl
	$(call stream_gds,host,$(ECO_R),)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The top reads the partition through these views, one session a mode and
# corner
.PHONY: eco-views
eco-views: $(ABSTRACT_VIEWS:%=$(ECO_R)/abstract/%)

$(eval $(call abstract_rules,$(ECO_R),ECO_ENV))

# ----------------------------------------------------------------------------
# Views against the partition before the ECO
# ----------------------------------------------------------------------------

# The top is built on the partition's views before the ECO. A table extreme
# may move by 2 ps at most, well inside the top's smallest margin in flat
# timing, so that the top's timing stands for the changed partition.
ECO_VIEW_LIMIT_PS := 2.0

.PHONY: compare-eco-views compare-views-cases

compare-eco-views: handoff-host handoff-host-eco
	@for view in $(HANDOFF_CORNERS:%=mhfe_host_%) $(HANDOFF_CORNERS:%=mhfe_host_shift_%); do \
	  python3 scripts/compare_views.py $(HANDOFF_DIR)/mhfe_host/$$view.lib \
	    $(HANDOFF_DIR)/mhfe_host_eco/$$view.lib --limit-ps $(ECO_VIEW_LIMIT_PS) || exit 1; \
	done

# One arc moved by 5 ps, and one arc missing, must each fail
compare-views-cases: handoff-host
	@mkdir -p $(ECO_DIR)/cases
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  at = text.index("rise_constraint"); at = text.index("values", at); end = text.index(")", at); \
	  numbers = re.sub(r"-?\d+\.?\d*", lambda m: str(float(m.group(0)) + 5.0), text[at:end]); \
	  open(sys.argv[2], "w").write(text[:at] + numbers + text[end:])' \
	  $(HANDOFF_DIR)/mhfe_host/mhfe_host_SS.lib $(ECO_DIR)/cases/moved.lib
	! python3 scripts/compare_views.py $(HANDOFF_DIR)/mhfe_host/mhfe_host_SS.lib $(ECO_DIR)/cases/moved.lib \
	  --limit-ps $(ECO_VIEW_LIMIT_PS)
	sed '0,/^ *related_pin *:/{/^ *related_pin *:/s/related_pin.*/related_pin : "no_such_pin" ;/}' \
	  $(HANDOFF_DIR)/mhfe_host/mhfe_host_SS.lib > $(ECO_DIR)/cases/renamed.lib
	! python3 scripts/compare_views.py $(HANDOFF_DIR)/mhfe_host/mhfe_host_SS.lib $(ECO_DIR)/cases/renamed.lib \
	  --limit-ps $(ECO_VIEW_LIMIT_PS)
