# ============================================================================
# pnr.mk  Command that runs the layout stages
# ============================================================================

# Threads of one layout run; two levels may run side by side
PNR_THREADS ?= 8

# Layout stage: SCRIPT
PNR_RUN = laypnr -no_splash -threads $(PNR_THREADS) -exit

# Procedures of the stages that use the router's own commands
PNR_HOOKS := tools/pnr_hooks.tcl
