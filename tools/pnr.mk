# ============================================================================
# pnr.mk  Command that runs the layout stages
# ============================================================================

# Threads of one layout run; two levels may run side by side
PNR_THREADS ?= 8

# Layout stage: SCRIPT
PNR_RUN = laypnr -no_splash -threads $(PNR_THREADS) -exit
