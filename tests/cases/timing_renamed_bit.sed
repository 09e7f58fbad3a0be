# ============================================================================
# timing_renamed_bit.sed  Bit 3 of the committed-word pointer renamed
# ============================================================================

# In the netlist
s/u_tx_fifo\.commit_gray\[3\]/u_tx_fifo.commit_grey[3]/g

# In the parasitics, where the name is escaped
s/u_tx_fifo\\\.commit_gray\\\[3\\\]/u_tx_fifo\\.commit_grey\\[3\\]/g
