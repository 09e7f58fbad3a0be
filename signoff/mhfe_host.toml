# ============================================================================
# mhfe_host.toml  Sign-off configuration of the host partition
# ============================================================================

include = "signoff/mhfe_host.limits.toml"
design  = "designs/mhfe_host.json"

[files]
synth = "build/synth/mhfe_host/synth.v"
def   = "build/pnr/mhfe_host/final.def"
gds   = "build/pnr/mhfe_host/final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mhfe_host.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mhfe_host.shift.sdc"]

# The shift mode's core_clk pin carries its own copy of the test clock, late
# by the top's insertion to the pin, with the test clock's limits
[[timing.clock]]
name           = "test_clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.100]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
against   = "mean"

# Core-side ports: the top's 600 ps share of the core period
[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
against   = "mean"

[[timing.port]]
name      = "rx_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
against   = "mean"

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
against   = "mean"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
against   = "mean"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_host_n"]
modes  = ["func"]
reason = "raw reset pins, each into its domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_host_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the resets as plain inputs"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the first placement"
