# ============================================================================
# mhfe_top_eco.toml  Sign-off of the top with release 1.2's partition
# ============================================================================

# The top's routed layout of the same build, unchanged, with the partition
# that carries the stopped-host and reset-order ECOs in the partition's
# stead: its netlist, timing views, abstract and layout. The RTL with both
# patches is the reference of the function checks.
include = ["signoff/mhfe_top.limits.toml", "signoff/mhfe_top.bumps.toml", "signoff/mhfe_top.common.toml"]
design  = "build/top_eco/mhfe_top.json"

[files]
synth = "build/synth/mhfe_top/synth.v"
def   = "build/top_eco/pnr/mhfe_top/final.def"
gds   = "build/top_eco/pnr/mhfe_top/final.gds"

# ----------------------------------------------------------------------------
# Hardened partition with both ECOs
# ----------------------------------------------------------------------------

[[macro]]
name = "mhfe_host"
lef  = "build/eco_reset/pnr/mhfe_host/abstract/mhfe_host.lef"
gds  = "build/eco_reset/pnr/mhfe_host/final.gds"

# Functional views at SS, TT and FF, shift views at WC, TC and BC: the same
# corners under the kit's other names (signoff/mhfe_top.common.toml)
[macro.lib]
SS = "build/eco_reset/pnr/mhfe_host/abstract/mhfe_host_SS.lib"
TT = "build/eco_reset/pnr/mhfe_host/abstract/mhfe_host_TT.lib"
FF = "build/eco_reset/pnr/mhfe_host/abstract/mhfe_host_FF.lib"
WC = "build/eco_reset/pnr/mhfe_host/abstract/mhfe_host_shift_SS.lib"
TC = "build/eco_reset/pnr/mhfe_host/abstract/mhfe_host_shift_TT.lib"
BC = "build/eco_reset/pnr/mhfe_host/abstract/mhfe_host_shift_FF.lib"

# ----------------------------------------------------------------------------
# The top's routed layout
# ----------------------------------------------------------------------------

# The layout is the top's own: its DEF is a copy of the release run's, which
# make top-eco compares byte for byte, so that no cell moves and no net is
# rerouted. The command refuses a start that is the final layout itself, so
# [frozen] compares the release run's routed netlist with this layout.
[frozen]
start = "build/pnr/mhfe_top/final.v"
keep  = ["ports", "netlist", "clock_tree", "logic"]

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Nothing at the top changes: no cell added, removed or resized. Moves and
# rerouted nets need a layout as the start, and the byte comparison of the
# DEFs stands for them.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
