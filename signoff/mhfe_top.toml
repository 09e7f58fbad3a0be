# ============================================================================
# mhfe_top.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/mhfe_top.limits.toml", "signoff/mhfe_top.bumps.toml", "signoff/mhfe_top.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/mhfe_top/synth.v"
def   = "build/pnr/mhfe_top/final.def"
gds   = "build/pnr/mhfe_top/final.gds"

# ----------------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name = "mhfe_host"
lef  = "build/pnr/mhfe_host/abstract/mhfe_host.lef"
gds  = "build/pnr/mhfe_host/final.gds"

# Functional views at SS, TT and FF, shift views at WC, TC and BC: the same
# corners under the kit's other names (signoff/mhfe_top.common.toml)
[macro.lib]
SS = "build/pnr/mhfe_host/abstract/mhfe_host_SS.lib"
TT = "build/pnr/mhfe_host/abstract/mhfe_host_TT.lib"
FF = "build/pnr/mhfe_host/abstract/mhfe_host_FF.lib"
WC = "build/pnr/mhfe_host/abstract/mhfe_host_shift_SS.lib"
TC = "build/pnr/mhfe_host/abstract/mhfe_host_shift_TT.lib"
BC = "build/pnr/mhfe_host/abstract/mhfe_host_shift_FF.lib"
