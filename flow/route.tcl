# Routing: global route with antenna repair, then detailed route

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_libraries
read_db $layout_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
file mkdir $layout_dir/reports

# Layers
# Clock trunks keep to M6 and M7, as in the tree stage. The platform's derating of
# 0.25 on every signal layer leaves room for pin access on the lower layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Global route
global_route -congestion_report_file $layout_dir/reports/6_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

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

# Checkpoint
write_db $layout_dir/6_route.odb
