# ============================================================================
# floorplan_bad_layers.tcl  Partition settings that route signals on M7
# ============================================================================

source flow/host/settings.tcl
set max_layer M7
