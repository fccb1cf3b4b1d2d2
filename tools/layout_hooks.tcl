# Layout options beyond OpenROAD's, read by flow/settings.tcl through LAYOUT_HOOKS

# laypnr's hold repair also pads ends that meet the margin by a few ps. -hold_missed_only
# keeps it to the ends under the margin, which took the ECO round from 2,697 hold cells
# (worst FF hold 14.0 ps) to 373 (12.0 ps) on the same routed layout.
set hold_repair_options {-hold_missed_only}

# Setup repair sizes every cell together, for slack and area, once any end fails, so three
# ends at -20 ps behind the tree took 51,165 resized cells and 8,367 buffers. -few_cells keeps
# it to the cells of the failing paths.
set setup_repair_options {-few_cells}

# set_net_routing -layers holds nets to a layer range in laypnr's global and detailed routes
# and its repairs, where OpenROAD's set_routing_layers -clock bounds only the global route.
proc keep_net_layers {layers nets} {
  if {[llength $nets] == 0} {
    return 0
  }
  set_net_routing -layers $layers $nets
  return 1
}
