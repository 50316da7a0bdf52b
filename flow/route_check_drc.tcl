# ----------------------------------------------------------------------------
# route_check_drc.tcl  The router's check of a whole routed database, in a
#                      session of its own (flow/route_check.tcl)
# ----------------------------------------------------------------------------

# ROUTE_CHECK_DB names the database and ROUTE_CHECK_REPORT the report.
read_db $::env(ROUTE_CHECK_DB)
drt::check_drc -output_file $::env(ROUTE_CHECK_REPORT)
