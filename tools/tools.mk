# ============================================================================
# tools.mk  Commands of gatesyn, laypnr, poppy and eqcheck
# ============================================================================

# Versions, folded into each stage's content stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; poppy --version 2>&1; eqcheck --version 2>&1)

# Synthesis: TOP OUT_DIR FILE_LIST SDC [BLACK_BOX ..]
SYNTHESIZE := gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Lint as synthesis reads the RTL
# ----------------------------------------------------------------------------

# The clock gate cell has no model that gatesyn can build, so lint sees its
# ports alone
LINT_CELLS := $(BUILD)/infra/kit/lint_cells.v

$(LINT_CELLS):
	@mkdir -p $(@D)
	printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $@

# lint_synthesis TOP, FILES
define lint_synthesis
gatesyn lint --rules chip --portable --empty-blackboxes \
  --ours $(LINT_CELLS) $(addprefix --ours ,$(KIT_MODELS) $(REGFILE_MODELS)) \
  --top $(1) $(2)
endef

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# simulate_four_state TOP, FILE_LIST, SEED, PLUSARGS
define simulate_four_state
poppy sim -f $(2) --top $(1) --seed $(3) $(4)
endef

# simulate_random_start TOP, FILE_LIST, SEED, MODULE, PLUSARGS: the same, with
# every instance of MODULE started from random two-state values drawn from SEED
define simulate_random_start
poppy sim -f $(2) --top $(1) --seed $(3) --two-state=random:$(3) --two-state-module $(4) $(5)
endef

# ----------------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------------

SIM_THREADS ?= 3

# simulate_netlist TOP, FILE_LIST, SEED: a gate-level netlist in four states
# from unknown, with the cells' specify blocks off
define simulate_netlist
poppy sim -f $(2) --top $(1) --seed $(3) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
endef

# simulate_netlist_random_start TOP, FILE_LIST, SEED, MODULE, PLUSARGS: a
# gate-level netlist in four states, with every instance of MODULE started
# from random two-state values drawn from SEED and the cells' specify blocks
# off
define simulate_netlist_random_start
poppy sim -f $(2) --top $(1) --seed $(3) --two-state=random:$(3) --two-state-module $(4) -nospecify \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(5)
endef

# simulate_rtl TOP, FILE_LIST, SEED: the RTL in four states from unknown
define simulate_rtl
poppy sim -f $(2) --top $(1) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
endef
