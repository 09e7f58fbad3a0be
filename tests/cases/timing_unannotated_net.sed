# ============================================================================
# timing_unannotated_net.sed  Host reset term net taken out of parasitics
# ============================================================================

# The net's name map index, kept in the hold space
/^\*[0-9][0-9]* u_host_reset\\\.synchronized_term$/{
h
s/ .*//
x
}

# Its block, from the D_NET line to the block's end
/^\*D_NET /{
G
s/^\*D_NET \(\*[0-9]*\) .*\n\1$/REMOVED/
s/\n.*//
}
/^REMOVED$/,/^\*END$/d
