# ============================================================================
# route_check.tcl : router's rule check of a routed database
# ============================================================================

# Run in a session of its own by eco.tcl: inside the session of an ECO round
# the check read the router's state and missed a short that the same check
# finds on the database as written.
read_db $::env(FES_CHECK_DB)
drt::check_drc -output_file $::env(FES_CHECK_REPORT)
