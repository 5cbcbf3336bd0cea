# ============================================================================
# cacique_sync_flow.sdc : implementation constraints, func with scan_en free
# ============================================================================

# The flow times the functional constraints with scan_en left free, so that
# timing repair also sees the shift paths into the SI pins and fixes their
# hold. Sign-off reads the func and shift files, never this one.
source [file join $::env(FLOW_SDC_DIR) cacique_sync_func.sdc]

unset_case_analysis [get_ports scan_en]
