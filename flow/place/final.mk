# ============================================================================
# final.mk : placement settings of the final revision
# ============================================================================

# The final revision fills 50.2% of the same outline against the base's
# 43.5%. At the base's density addon (target density 0.66, raised to 0.68
# by timing-driven placement) the south-east band between the link ports
# and the east payload SRAM packed to 62-70% in 20 um bins, and global
# routing could not clear its overflow there. A lower addon spreads the
# logic towards the base's bin densities.
FINAL_PLACE_DENSITY_LB_ADDON = 0.05
