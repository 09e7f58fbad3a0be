# ============================================================================
# mhfe_host_eco.toml  Sign-off of the partition with the stopped-host ECO
# ============================================================================

include = ["signoff/mhfe_host.limits.toml", "signoff/mhfe_host.common.toml"]
design  = "build/eco/mhfe_host.json"

# The patched RTL, synthesized, is the reference of the equivalence check
[files]
synth = "build/eco/synth/mhfe_host/synth.v"
def   = "build/eco/pnr/mhfe_host/final.def"
gds   = "build/eco/pnr/mhfe_host/final.gds"

# ----------------------------------------------------------------------------
# Routed partition before the ECO
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco/pnr/mhfe_host/base.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Two OR gates, one for each FIFO's flush acknowledge, and nothing else
[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The two acknowledge nets, the host-running net and the two gate outputs
[[goal]]
figure = "nets_rerouted"
max    = 5
