# Worst setup slack of each path class at one layout stage, with placement's wire estimate or a SPEF

set layout_dir $::env(LAYOUT_DIR)
set stage $::env(STAGE)
set sdc_file $::env(SDC_FILE)
set kit_dir $::env(KIT_DIR)
set platform_dir $::env(PLATFORM_DIR)

foreach lib [lsort [glob $kit_dir/asap7sc7p5t_*_SS_*]] {
  read_liberty $lib
}
read_liberty $kit_dir/fakeram_256x64.lib
read_liberty $kit_dir/fakeram_256x128.lib
read_db $layout_dir/$stage.odb

# Clocks are ideal until the tree is built.
if {$stage ne "3_scan_swap" && $stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} elseif {$stage in {3_scan_swap 4_place 5_cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Classes by endpoint, first match wins
set classes {
  gain_product   {u_lane\.product_}
  lane_other     {u_lane\.}
  slice_gate     {u_slice\.u_clock_gate\.u_icg/ENA$}
  slice_gate_any {clockgate.*/ENA$}
  dark_scale     {^u_scale\.}
  decode_loop    {_decoder\.}
  map_fifo       {u_(dark|gain)_fifo\.}
  tracker        {^u_tracker}
  frame_control  {^u_frame_ctrl\.}
  map_fill       {^u_fill\.}
  map_store      {^u_store\.}
  output_port    {^pix_out_}
}
set worst [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set end_pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  set class other
  foreach {name pattern} $classes {
    if {[regexp $pattern $end_pin]} {
      set class $name
      break
    }
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] $end_pin]
  }
}

puts [format "%-15s %9s  %s" class "slack ps" "worst path"]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end
  puts [format "%-15s %9.1f  %s -> %s" $class $slack $start $end]
}
