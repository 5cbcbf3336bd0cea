# ============================================================================
# dont_use.tcl : apply the cell exclusions before floorplan repair
# ============================================================================

# The floorplan stage resizes gates but never applies DONT_USE_CELLS, so it
# could put flops on SLVT; apply the list as the later stages do.
set_dont_use $::env(DONT_USE_CELLS)
