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
lib  = { slow = "build/pnr/mhfe_host/abstract/mhfe_host_SS.lib", typical = "build/pnr/mhfe_host/abstract/mhfe_host_TT.lib", fast = "build/pnr/mhfe_host/abstract/mhfe_host_FF.lib" }
