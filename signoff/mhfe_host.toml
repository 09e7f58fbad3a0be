# ============================================================================
# mhfe_host.toml  Sign-off configuration of the host partition
# ============================================================================

include = ["signoff/mhfe_host.limits.toml", "signoff/mhfe_host.common.toml"]
design  = "designs/mhfe_host.json"

[files]
synth = "build/synth/mhfe_host/synth.v"
def   = "build/pnr/mhfe_host/final.def"
gds   = "build/pnr/mhfe_host/final.gds"

