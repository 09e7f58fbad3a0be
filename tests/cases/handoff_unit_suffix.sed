# ============================================================================
# handoff_unit_suffix.sed  A crossing figure written with its unit
# ============================================================================

/^FIGURE u_tx_fifo\.commit_gray_skew_ps /s/$/ ps/
