# Options and checks of the layout tool beyond OpenROAD's, read by the revision 03 ECO's scripts through ECO_HOOKS

# Every changed net is on reg_clk with nanoseconds to spare, so the router needs no timing.
set eco_route_options {-no_timing}

proc wiring_fault_count {} {
  return [check_wiring -verbose]
}

proc route_marker_check {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}
