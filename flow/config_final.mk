# ============================================================================
# config_final.mk : final revision settings
# ============================================================================

# The final revision's cells fill 48.7% of the frozen core. At the base's
# density addon (0.20) its crossbar and payload nets overflowed global
# routing in the south-east, and at 0.05 they overflowed more, so the final
# is placed denser to keep those nets short (final revision builds,
# section 6).
FINAL_PLACE_DENSITY_LB_ADDON = 0.35

# Thread counts of run "final, dense", which placed the final on 3 threads
# and routed it on 12; its ECO rounds run on ECO_THREADS and ECO2_THREADS.
# Results repeat exactly only at a fixed count.
FINAL_FLOW_THREADS  = 3
FINAL_ROUTE_THREADS = 12
