# Routing: global route with antenna repair, then detailed route

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
define_corners ss ff
read_corner_libraries
read_db $layout_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
file mkdir $layout_dir/reports

# Layers
# Clock trunks keep to M6 and M7, as in the tree stage. The derating of 0.25 on M2 to M5
# leaves room for pin access there. M6 and M7 hold no pins, and the grid's via stacks
# through them are blockages already, so they keep their whole capacity.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_global_routing_layer_adjustment $min_routing_layer-M5 0.25
set_global_routing_layer_adjustment M6-$max_routing_layer 0

# The trunk nets, which carry the tree stage's clock_trunk rule, are held to M6 and M7 in the
# detailed route too. Before that, the detailed router took 17 um of fabric_clk's root net and
# 18 um of reg_clk's onto M4 and M5 beside M7 guides, and routed trunk nets of one or two
# gcells on M2 and M3, so those clocks alone had 84.3% and 88.0% of their wire on M6 and M7.
set trunk_nets [clock_trunk_net_names]
if {[keep_net_layers M6-M7 $trunk_nets]} {
  puts "Trunk nets held to M6 and M7: [llength $trunk_nets]"
} else {
  puts "Trunk nets left to the global route's clock layers: [llength $trunk_nets]"
}

# Global route
# The congestion report is written only where an edge is over its capacity, so detailed
# routing starts only when it stays empty.
set congestion_report $layout_dir/reports/6_congestion.rpt
proc route_globally {} {
  global congestion_report
  file delete -force $congestion_report
  global_route -congestion_report_file $congestion_report
  if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "Global route overflows, see $congestion_report"
  }
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
}
route_globally

# Repair on the global routes
# The routes add load on the long nets and take a few ps of the tree stage's hold
# margin back at FF, so slew and hold are repaired once more, and the new buffers
# are legalized and routed globally again.
repair_design -slew_margin $slew_margin_global -cap_margin $cap_margin
repair_hold $hold_margin
detailed_placement
check_placement
route_globally

# Antennas
# The kit's technology LEF holds no antenna rules today, so both commands find nothing.
# They stay so that a LEF with rules is repaired before detailed routing.
check_antennas -report_file $layout_dir/reports/6_antenna_global.rpt
repair_antennas -ratio_margin 10
write_db $layout_dir/6_1_global_route.odb

# Detailed route
detailed_route -output_drc $layout_dir/reports/6_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $layout_dir/reports/6_antenna.rpt

# Timing on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_route.spef
read_spef $layout_dir/6_route.spef
foreach corner {ss ff} {
  puts "Corner $corner"
  report_checks -corner $corner -path_delay max -format slack_only
  report_checks -corner $corner -path_delay min -format slack_only
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $layout_dir/reports/6_route_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $layout_dir/reports/6_route_hold_$corner.rpt
}
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/6_route_electrical.rpt

# Checkpoint
write_db $layout_dir/6_route.odb
