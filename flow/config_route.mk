# ============================================================================
# config_route.mk : ORFS settings for global and detailed routing
# ============================================================================

# Detailed routing writes its violation report after every iteration, so
# that the first iteration's rules, layers and places can be read.
export DETAILED_ROUTE_ARGS    = -verbose 1 -drc_report_iter_step 1
