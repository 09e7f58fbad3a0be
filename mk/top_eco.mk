# ============================================================================
# top_eco.mk  The top with release 1.2's partition, as a hierarchical ECO
# ============================================================================

# The top's own routed database of the same build is kept as it is. The
# partition with the stopped-host and reset-order ECOs takes the partition's
# place through its netlist, timing views, abstract and layout, and the RTL
# with both patches is the reference of the function checks.
TOP_ECO_DIR     := $(BUILD)/top_eco
TOP_ECO_R       := $(TOP_ECO_DIR)/pnr/mhfe_top
TOP_ECO_HOST    := $(ECO_RESET_DIR)/pnr/mhfe_host
TOP_ECO_JSON    := $(TOP_ECO_DIR)/mhfe_top.json
TOP_ECO_MEASURE := $(TOP_ECO_DIR)/measure

.PHONY: top-eco gds-top-eco measure-top-eco

top-eco: $(TOP_ECO_R)/final.odb $(TOP_ECO_JSON)

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

# The top's description with every RTL file taken from the copy that carries
# both patches
$(TOP_ECO_JSON): $(TOP_JSON) $(ECO_RESET_DIR)/mhfe_host.json
	@mkdir -p $(@D)
	python3 -c 'import json, os, sys; \
	  d = json.load(open(sys.argv[1])); \
	  move = lambda path: sys.argv[2] + "/" + path if path.startswith("rtl/") else path; \
	  d["files"] = [move(path) for path in d["files"]]; \
	  d["bench"]["files"] = [move(path) for path in d["bench"]["files"]]; \
	  missing = [path for path in d["files"] if not os.path.isfile(path)]; \
	  sys.exit("top eco: missing " + " ".join(missing)) if missing else None; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(TOP_JSON) $(ECO_RESET_DIR) $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The top's routed results are copied unchanged, and the partition's folder
# beside them is a link to release 1.2's partition, where the top's layout
# settings find its abstract and views
$(TOP_ECO_R)/final.odb: $(TOP_R)/final.odb $(TOP_ECO_HOST)/final.odb
	@mkdir -p $(@D)
	for file in final.def final.v $(HANDOFF_CORNERS:%=final_%.spef) final.odb; do \
	  cp $(TOP_R)/$$file $(@D)/$$file || exit 1; \
	done
	ln -sfn $(abspath $(TOP_ECO_HOST)) $(TOP_ECO_DIR)/pnr/mhfe_host
	cmp $(TOP_R)/final.def $(@D)/final.def

# The top's GDS with release 1.2's partition
gds-top-eco: $(TOP_ECO_R)/final.gds
$(TOP_ECO_R)/final.gds: $(TOP_ECO_R)/final.odb $(TOP_ECO_HOST)/final.gds $(TOP_ECO_HOST)/abstract/mhfe_host.lef $(GDS_INPUTS) flow/top/settings.tcl
	$(call stream_gds,top,$(TOP_ECO_R),--gds $(TOP_ECO_HOST)/final.gds)

# ----------------------------------------------------------------------------
# Own checks with the partition's netlist and parasitics swapped
# ----------------------------------------------------------------------------

# Flat timing in both modes at SS, TT and FF, the scan shift through every
# chain, the trees and the crossings, each into the ECO's own folders
TOP_ECO_OVERRIDES = TOP_JSON=$(TOP_ECO_JSON) HOST_JSON=$(ECO_RESET_DIR)/mhfe_host.json \
  TIMING_NETLIST_mhfe_host=$(TOP_ECO_HOST)/final.v \
  TIMING_SPEF_mhfe_host_SS=$(TOP_ECO_HOST)/final_SS.spef \
  TIMING_SPEF_mhfe_host_TT=$(TOP_ECO_HOST)/final_TT.spef \
  TIMING_SPEF_mhfe_host_FF=$(TOP_ECO_HOST)/final_FF.spef \
  TIMING_MEASURE_DIR=$(TOP_ECO_MEASURE) TIMING_WORK=$(TOP_ECO_DIR)/timing_checks \
  GATESIM_NETLIST_mhfe_host=$(TOP_ECO_HOST)/final.v GATESIM_DIR=$(TOP_ECO_DIR)/gatesim \
  MEASURE_DIR=$(TOP_ECO_MEASURE)

TOP_ECO_CHECKS := measure-flat-timing-top measure-scan-top measure-clock-tree-top measure-crossing-skew-top

# Each check runs alone, so that one failure leaves the others' figures
measure-top-eco: $(TOP_ECO_JSON)
	@test -f $(TOP_ECO_HOST)/final.v || { echo "top eco: no routed partition in $(TOP_ECO_HOST)"; exit 1; }
	@mkdir -p $(TOP_ECO_MEASURE)
	@failed=0; for check in $(TOP_ECO_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(TOP_ECO_OVERRIDES) > $(TOP_ECO_MEASURE)/$$check.log 2>&1; then \
	    echo "pass  $$check"; else echo "FAIL  $$check ($(TOP_ECO_MEASURE)/$$check.log)"; failed=1; fi; \
	done; exit $$failed

# The four-state reset run of the top against the patched RTL. The request
# toggle of release 1.2's partition has no reset by design, so that a core
# reset cannot change it. The RTL run passes; the netlist run leaves each
# host's host_req_valid unknown, since the gates compare the unknown toggle
# with the answer toggle that copied it (design review, DR-62). It stays a
# listed miss, outside the whole sign-off's steps.
.PHONY: measure-four-state-top-eco
measure-four-state-top-eco: $(TOP_ECO_JSON)
	@mkdir -p $(TOP_ECO_MEASURE)
	$(MAKE) --no-print-directory measure-four-state-top $(TOP_ECO_OVERRIDES)
