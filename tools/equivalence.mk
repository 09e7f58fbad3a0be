# ============================================================================
# equivalence.mk  eqcheck of the placed partition against its RTL
# ============================================================================

EQUIV_THREADS := 4
EQUIV_WALL_S  := 1200
EQUIV_DIR     := $(BUILD)/eqcheck/mhfe_host
EQUIV_INPUTS  := $(EQUIV_DIR)/in

# The targets that CI runs
EQUIVALENCE_TARGETS := equivalence-host

.PHONY: equivalence-host

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cells that synthesis and layout may use, and the partition's memories.
# eqcheck refuses a path through a link, so each is resolved.
EQUIV_NLDM   = $(PLATFORM)/lib/NLDM
EQUIV_MACROS = $(call json_get,$(HOST_JSON)," ".join(d["macros"]))
EQUIV_LIBS   = $(realpath \
  $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ,$(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(EQUIV_MACROS:%=$(EQUIV_NLDM)/%.lib))

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list   = [$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(1)))]

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------

$(HOST_R)/9_placed.v: $(HOST_R)/9_placed.odb flow/write_netlist.tcl
	$(mhfe_host_ENV) $(PNR_RUN) flow/write_netlist.tcl > $(HOST_R)/write_netlist.log 2>&1 \
	  || { tail -20 $(HOST_R)/write_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Inputs, one folder below the job
# ----------------------------------------------------------------------------

# Reference from the RTL. The scan outputs are driven 0 there and by the
# chains in the netlist, so both sides lose them.
$(EQUIV_INPUTS)/ref.v: $(SYNTH_DIR)/mhfe_host/inputs.sha256 tools/equivalence.mk
	@mkdir -p $(@D)
	test -n "$(EQUIV_LIBS)"
	gatesyn ref --top mhfe_host $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_INPUTS)/findings.txt -o $@ $(FILES_mhfe_host) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@grep -v '^\(wire\|memory\|module\|file\|box\) ' $(EQUIV_INPUTS)/findings.txt || true

# Stages of the synthesis that the placed netlist came from
$(EQUIV_INPUTS)/stages/hints.lec: $(SYNTH_DIR)/mhfe_host/synth.v
	rm -rf $(EQUIV_INPUTS)/stages
	@mkdir -p $(EQUIV_INPUTS)
	cp -r $(SYNTH_DIR)/mhfe_host/stages $(EQUIV_INPUTS)/stages
	test -s $@

$(EQUIV_INPUTS)/net.v: $(HOST_R)/9_placed.v scripts/strip_ports.py
	@mkdir -p $(@D)
	python3 scripts/strip_ports.py --top mhfe_host --remove-port scan_out $< $@

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Both clocks are listed, so control_rule is off: eqcheck then looks for no
# glitch on clocks and resets and leaves the crossings to sign-off. Scan
# shift and test mode are held off. eqcheck drops the tap cells, which have
# no function.
equivalence-host: $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/net.v $(EQUIV_INPUTS)/stages/hints.lec
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'mhfe_host'" \
	  "verilog_design2_top: 'mhfe_host'" \
	  "liberty_files: $(call equiv_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'host_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" > $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); \
	  ( cd -P $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -h 'diagnosis:' $(EQUIV_DIR)/eqcheck.out | head -20; \
	  grep -h 'Verdict:' $(EQUIV_DIR)/eqcheck.out || tail -5 $(EQUIV_DIR)/eqcheck.out; \
	  echo "equivalence: mhfe_host placed netlist, exit $$status in $$seconds s"; \
	  exit $$status
