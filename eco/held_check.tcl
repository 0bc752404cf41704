# The router's checker on the held route's spliced database, run afresh in a
# session of its own, as sign-off's routing check runs it: every net is an
# ordinary routed net here, where the held route's session saw the held nets
# as fixed special wiring. Only the box round the route's windows is checked.
read_db $::env(CHECK_DB)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT)
if {![file exists $::env(CHECK_REPORT)]} {
  error "held check: the checker wrote no report $::env(CHECK_REPORT)"
}
