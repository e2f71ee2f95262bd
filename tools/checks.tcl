# commands of the layout tool's own for the project's checks

# The router checks a routed layout as it stands: it lists the violations that
# are there and routes nothing.
proc hook_check_routing {} {
  detailed_route -check_only -output_drc $::routing_report -verbose 1
}
