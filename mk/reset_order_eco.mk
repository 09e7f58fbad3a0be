# ============================================================================
# reset_order_eco.mk  Reset-order functional ECO on the stopped-host partition
# ============================================================================

# The second ECO starts from the routed partition that carries the first,
# and the partition it gives is release 1.2's
ECO_RESET_R     := $(ECO_RESET_DIR)/pnr/mhfe_host
ECO_RESET_SYNTH := $(ECO_RESET_DIR)/synth/mhfe_host
ECO_RESET_ENV    = $(mhfe_host_ENV) FLOW_RESULTS=$(ECO_RESET_R)

# The stopped-host ECO's routed partition (stopped_host_eco.mk is read after
# this file)
ECO_RESET_BASE  := $(ECO_DIR)/pnr/mhfe_host

.PHONY: eco-reset-host gds-host-eco-reset eco-reset-views

eco-reset-host: $(ECO_RESET_R)/final.odb $(ECO_RESET_SYNTH)/synth.v

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# Both patches, synthesized as the partition is: the reference of the
# equivalence check
$(ECO_RESET_SYNTH)/synth.v: $(ECO_RESET_DIR)/mhfe_host.json $(SDC_mhfe_host) tools/synth.tcl $(LIBERTY_COPIES)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $(@D)/files.f
	SYNTH_TOP=mhfe_host SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/files.f SYNTH_SDC=$(SDC_mhfe_host) \
	SYNTH_RESETS="$(RESETS_mhfe_host)" SYNTH_BOXES="$(BOXES_mhfe_host)" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stopped-host ECO's routed partition is copied, so that its own build
# stays as it is
$(ECO_RESET_R)/base.odb: $(ECO_RESET_BASE)/final.odb
	@mkdir -p $(@D)
	cp $(ECO_RESET_BASE)/final.odb $@
	cp $(ECO_RESET_BASE)/final.def $(ECO_RESET_R)/base.def

$(ECO_RESET_R)/eco_reset_order.odb: $(ECO_RESET_R)/base.odb eco/reset_order.tcl $(mhfe_host_INPUTS)
	$(ECO_RESET_ENV) $(PNR_RUN) eco/reset_order.tcl > $(ECO_RESET_R)/eco_reset_order.log 2>&1 \
	  || { tail -20 $(ECO_RESET_R)/eco_reset_order.log; exit 1; }
	@grep '^eco:' $(ECO_RESET_R)/eco_reset_order.log

$(ECO_RESET_R)/final.odb: $(ECO_RESET_R)/eco_reset_order.odb flow/final.tcl
	$(ECO_RESET_ENV) FLOW_FROM=eco_reset_order $(PNR_RUN) flow/final.tcl > $(ECO_RESET_R)/final.log 2>&1 \
	  || { tail -20 $(ECO_RESET_R)/final.log; exit 1; }

gds-host-eco-reset: $(ECO_RESET_R)/final.gds $(ECO_RESET_SYNTH)/synth.v
$(ECO_RESET_R)/final.gds: $(ECO_RESET_R)/final.odb $(GDS_INPUTS) flow/host/settings.tcl
	$(call stream_gds,host,$(ECO_RESET_R),)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The top with the ECO'd partition reads it through these views, one session
# a mode and corner
eco-reset-views: $(ABSTRACT_VIEWS:%=$(ECO_RESET_R)/abstract/%)

$(eval $(call abstract_rules,$(ECO_RESET_R),ECO_RESET_ENV))
