# ============================================================================
# mhfe_host_eco_reset.toml  Sign-off of release 1.2's partition: the stopped-host
#                           ECO and the reset-order ECO
# ============================================================================

include = ["signoff/mhfe_host.limits.toml", "signoff/mhfe_host.common.toml"]
design  = "build/eco_reset/mhfe_host.json"

# The RTL with both patches, synthesized, is the reference of the
# equivalence check
[files]
synth = "build/eco_reset/synth/mhfe_host/synth.v"
def   = "build/eco_reset/pnr/mhfe_host/final.def"
gds   = "build/eco_reset/pnr/mhfe_host/final.gds"

# ----------------------------------------------------------------------------
# Routed partition with the stopped-host ECO
# ----------------------------------------------------------------------------

# The armed register is a new sink of the host clock's leaf net beside the
# answer toggle; the tree's own cells and places stay as they were
[frozen]
start  = "build/eco_reset/pnr/mhfe_host/base.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs.host_armed*"]
reason = "the reset-order ECO adds one register, the host side's armed flag, on an existing leaf of the host clock's tree"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Core side: one OR gate that holds the send low in the core reset. Host
# side: the armed register, the live state and its complement, and a clone
# of the gate whose output the answer fields keep reading with the host reset.
[[goal]]
figure = "cells_added"
max    = 5

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Nets whose pins changed, as the ECO script lists them
[[goal]]
figure = "nets_rerouted"
max    = 15
